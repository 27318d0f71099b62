// PORT AGENT
// Every write to a port of the design happens here, in module code. Values written
// from class methods reach the design's combinational logic late in Verilator, so the
// sequences only queue commands and read back the results.

typedef enum logic [3:0] {
  APB_ACCESS,
  APB_RESET,
  APB_RELEASE,
  CORE_RESET,
  CORE_RELEASE,
  TAP_STEP,
  TAP_RESET,
  TAP_RELEASE,
  SCAN_TEST
} port_action_t;

typedef struct packed {
  port_action_t action;
  bit           write;
  bit [11:0]    address;
  bit [31:0]    data;
  bit           aligned;       // APB_ACCESS: release presetn on the edge of the setup phase
  int           reset_after;   // APB_ACCESS: assert presetn this many ns into the transfer
  int           release_lead;  // APB_ACCESS: with aligned, pclk cycles from the release to the setup phase
  bit           mode;          // TAP_STEP: tms
  bit           data_in;       // TAP_STEP: tdi
  bit           shifting;      // TAP_STEP: expected tdo_en
  bit [1:0]     mark;          // TAP_STEP: 1 keeps the edge as update time, 2 as capture time
  bit           release_core;  // TAP_STEP: release rst_core_n on the first falling clk_core edge after tms is set
  int           delay_ps;      // CORE_RESET: from the falling clk_core edge, 0 for a quarter period
  bit           scan_enable;   // SCAN_TEST: scan_en while the clocks are held
  int           shift_cycles;  // SCAN_TEST: test clock cycles in each shift, 0 for none
} port_command_t;

port_command_t port_commands [$];
int            port_issued = 0;
int            port_done = 0;
bit [31:0]     apb_read_data = '0;
bit            apb_error = 1'b0;
bit            apb_completed = 1'b0;
int            apb_waits = 0;
int            apb_resets = 0;
bit            tap_bits [$];
longint        tap_update_cycle = 0;
longint        tap_capture_cycle = 0;
realtime       tap_update_time = 0.0;
realtime       tap_capture_time = 0.0;
longint        core_reset_cycle = 0;
longint        core_release_cycle = 0;
realtime       core_reset_time = 0.0;
realtime       core_release_time = 0.0;
realtime       scan_end_time = 0.0;
longint unsigned scan_pattern = 64'h2545_F491_4F6C_DD1D;

task automatic agent_apb(port_command_t command);
  int waited = 0;
  apb_completed = 1'b0;
  apb_read_data = '0;
  apb_error = 1'b0;
  if (command.aligned) begin
    presetn = 1'b1;
    repeat (command.release_lead) @(negedge pclk);
  end
  psel = 1'b1;
  penable = 1'b0;
  pwrite = command.write;
  paddr = command.address;
  pwdata = command.data;
  fork
    begin
      @(negedge pclk);
      penable = 1'b1;
      while (pready !== 1'b1 && presetn && waited < 20) begin
        @(negedge pclk);
        waited++;
      end
      apb_waits = waited;
      if (pready === 1'b1 && presetn) begin
        apb_completed = 1'b1;
        apb_read_data = prdata;
        apb_error = pslverr;
      end
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
    end
    begin
      if (command.reset_after >= 0) begin
        #(command.reset_after * 1ns);
        presetn = 1'b0;
        apb_resets++;
      end
    end
  join
  if (!apb_completed && presetn) report_error($sformatf("APB transfer to %h got no pready", command.address));
endtask

task automatic agent_core_release();
  rst_core_n = 1'b1;
  core_release_cycle = cycle;
  core_release_time = $realtime;
  on_core_release();
endtask

task automatic agent_tap(port_command_t command);
  tms = command.mode;
  tdi = command.data_in;
  if (command.release_core) begin
    @(negedge clk_core);
    agent_core_release();
  end
  @(posedge tck);
  tap_bits.push_back(tdo);
  if (command.mark == 2'd1) begin
    tap_update_cycle = cycle;
    tap_update_time = $realtime;
  end
  if (command.mark == 2'd2) begin
    tap_capture_cycle = cycle;
    tap_capture_time = $realtime;
  end
  if (tdo_en !== command.shifting) report_error($sformatf("tdo_en is %b, expected %b", tdo_en, command.shifting));
endtask

// SCAN TEST
// tck and the functional clocks stop low before scan_en rises. A shift, one capture cycle
// and another shift then run on the test clock. scan_en falls 20 ns before a rising edge of
// tck's grid, and every clock starts again at once, so that edge is the TAP's first one
// after the scan test.
task automatic test_clock_cycles(int count);
  repeat (count) begin
    scan_pattern ^= scan_pattern << 13;
    scan_pattern ^= scan_pattern >> 7;
    scan_pattern ^= scan_pattern << 17;
    scan_in = scan_pattern[7:0];
    #(20ns);
    test_clock = 1'b1;
    #(20ns);
    test_clock = 1'b0;
  end
endtask

task automatic agent_scan_test(port_command_t command);
  clocks_held = 1'b1;
  tck_held = 1'b1;
  wait (!core_clock && !apb_clock && !tck);
  #(20ns);
  scan_en = command.scan_enable;
  if (command.shift_cycles > 0) begin
    test_clock_cycles(command.shift_cycles);
    scan_en = 1'b0;
    test_clock_cycles(1);
    scan_en = 1'b1;
    test_clock_cycles(command.shift_cycles);
  end else begin
    #(200ns);
  end
  @(tck_slot);
  #(30ns);
  scan_en = 1'b0;
  scan_in = '0;
  scan_end_time = $realtime;
  clocks_held = 1'b0;
  tck_held = 1'b0;
endtask

initial begin : port_agent
  port_command_t command;
  forever begin
    while (port_commands.size() == 0) @(negedge clk_core);
    command = port_commands.pop_front();
    case (command.action)
      APB_ACCESS: begin
        @(negedge pclk);
        agent_apb(command);
      end
      APB_RESET: begin
        @(negedge pclk);
        #(5ns);
        presetn = 1'b0;
        apb_resets++;
      end
      APB_RELEASE: begin
        @(negedge pclk);
        presetn = 1'b1;
      end
      CORE_RESET: begin
        @(negedge clk_core);
        if (command.delay_ps > 0) #(command.delay_ps * 1ps);
        else #(period_ns / 4.0 * 1ns);
        rst_core_n = 1'b0;
        core_reset_cycle = cycle;
        core_reset_time = $realtime;
        on_core_reset();
      end
      CORE_RELEASE: begin
        @(negedge clk_core);
        agent_core_release();
      end
      TAP_STEP: begin
        @(negedge tck);
        agent_tap(command);
      end
      TAP_RESET: begin
        @(posedge tck);
        #(10ns);
        trst_n = 1'b0;
        @(negedge tck);
      end
      TAP_RELEASE: begin
        @(negedge tck);
        trst_n = 1'b1;
        tms = 1'b0;
        @(posedge tck);
      end
      SCAN_TEST: agent_scan_test(command);
      default: ;
    endcase
    port_done++;
  end
end
