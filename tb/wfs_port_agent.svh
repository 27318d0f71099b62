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
  TAP_RELEASE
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
longint        core_reset_cycle = 0;
longint        core_release_cycle = 0;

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

task automatic agent_tap(port_command_t command);
  tms = command.mode;
  tdi = command.data_in;
  @(posedge tck);
  tap_bits.push_back(tdo);
  if (command.mark == 2'd1) tap_update_cycle = cycle;
  if (command.mark == 2'd2) tap_capture_cycle = cycle;
  if (tdo_en !== command.shifting) report_error($sformatf("tdo_en is %b, expected %b", tdo_en, command.shifting));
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
        #(period_ns / 4.0 * 1ns);
        rst_core_n = 1'b0;
        core_reset_cycle = cycle;
        on_core_reset();
      end
      CORE_RELEASE: begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_release_cycle = cycle;
        on_core_release();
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
      default: ;
    endcase
    port_done++;
  end
end
