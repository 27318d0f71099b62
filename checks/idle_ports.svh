// PORTS
// Every input rests at its idle level unless the testbench drives it.
logic         rst_core_n = 1'b1;
logic         pix_valid = 1'b0;
logic         pix_frame_start = 1'b0;
logic         pix_line_start = 1'b0;
logic [11:0]  pix_data = '0;
wire          slope_valid;
wire  [63:0]  slope_record;
logic [135:0] mirror_in = '0;
wire  [135:0] mirror_out;
logic         presetn = 1'b1;
logic         psel = 1'b0;
logic         penable = 1'b0;
logic         pwrite = 1'b0;
logic [11:0]  paddr = '0;
logic [31:0]  pwdata = '0;
wire  [31:0]  prdata;
wire          pready;
wire          pslverr;
logic         trst_n = 1'b1;
logic         tms = 1'b1;
logic         tdi = 1'b0;
wire          tdo;
wire          tdo_en;
logic         scan_en = 1'b0;
logic [7:0]   scan_in = '0;
wire  [7:0]   scan_out;

maltonic_wfs dut (.*);
