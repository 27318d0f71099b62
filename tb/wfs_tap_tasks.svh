// TAP ACCESS
// A scan is queued whole, so that the agent drives its TCK cycles back to back.

localparam bit [3:0] IR_IDCODE = 4'b0001;
localparam bit [3:0] IR_BIST_START = 4'b0100;
localparam bit [3:0] IR_BIST_STATUS = 4'b0101;
localparam bit [3:0] IR_SCAN_CONFIG = 4'b0110;
localparam bit [3:0] IR_BYPASS = 4'b1111;
localparam bit [31:0] IDCODE_VALUE = 32'h5574_6001;
localparam int STATUS_BITS = 123;

function void port_queue(port_command_t command);
  port_commands.push_back(command);
  port_issued++;
endfunction

task port_wait();
  while (port_done < port_issued) @(negedge clk_core);
endtask

task port_action(port_action_t action);
  port_command_t command = '0;
  command.action = action;
  port_queue(command);
  port_wait();
endtask

function void tap_queue(bit mode, bit data_in = 1'b0, bit shifting = 1'b0, bit [1:0] mark = 2'd0,
                        bit release_core = 1'b0);
  port_command_t command = '0;
  command.action = TAP_STEP;
  command.mode = mode;
  command.data_in = data_in;
  command.shifting = shifting;
  command.mark = mark;
  command.release_core = release_core;
  port_queue(command);
endfunction

// trst_n is released on a falling edge, and the rising edge after it moves to Run-Test/Idle.
function void tap_reset_pulse();
  port_command_t command = '0;
  command.action = TAP_RESET;
  port_queue(command);
  command.action = TAP_RELEASE;
  port_queue(command);
endfunction

// From Run-Test/Idle through Shift-IR and Update-IR back to Run-Test/Idle, ten TCK cycles.
// A release_step of 1 releases rst_core_n in the second half of Exit1-IR, so that Update-IR
// is the first tck cycle after the release. With 2 the release falls in the second half of
// Update-IR, and the rising edge that leaves it, which sets a BIST request, is the first one
// after the release.
function void tap_queue_instruction(bit [3:0] code, int release_step = 0);
  tap_queue(1'b1);
  tap_queue(1'b1);
  tap_queue(1'b0);
  tap_queue(1'b0);
  for (int i = 0; i < 4; i++) tap_queue(i == 3, code[i], 1'b1);
  tap_queue(1'b1, 1'b0, 1'b0, 2'd1, release_step == 1);
  tap_queue(1'b0, 1'b0, 1'b0, 2'd0, release_step == 2);
endfunction

function bit [3:0] tap_captured_instruction();
  bit [3:0] captured;
  for (int i = 0; i < 4; i++) captured[i] = tap_bits[4 + i];
  if (captured !== 4'b0001) report_error($sformatf("instruction register captured %b, expected 0001", captured));
  return captured;
endfunction

task tap_instruction(input bit [3:0] code, output bit [3:0] captured);
  port_wait();
  tap_bits.delete();
  tap_queue_instruction(code);
  port_wait();
  captured = tap_captured_instruction();
endtask

task tap_data(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
  port_wait();
  tap_bits.delete();
  tap_queue(1'b1);
  tap_queue(1'b0);
  tap_queue(1'b0, 1'b0, 1'b0, 2'd2);
  for (int i = 0; i < length; i++) tap_queue(i == length - 1, data_in[i], 1'b1);
  tap_queue(1'b1);
  tap_queue(1'b0);
  port_wait();
  data_out = '0;
  for (int i = 0; i < length; i++) data_out[i] = tap_bits[3 + i];
endtask

// Shifts only the first bit of BIST_STATUS, which is DONE, after some idle cycles in
// Run-Test/Idle. The capture edge is kept as the capture time.
task tap_poll_done(output bit done, input int idle_steps = 0);
  port_wait();
  tap_bits.delete();
  repeat (idle_steps) tap_queue(1'b0);
  tap_queue(1'b1);
  tap_queue(1'b0);
  tap_queue(1'b0, 1'b0, 1'b0, 2'd2);
  tap_queue(1'b1, 1'b0, 1'b1);
  tap_queue(1'b1);
  tap_queue(1'b0);
  port_wait();
  done = tap_bits[idle_steps + 3];
endtask
