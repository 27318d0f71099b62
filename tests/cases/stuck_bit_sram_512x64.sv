// 512x64 SRAM model with one bit stuck at 1 in the template bank that +stuck_bank names, or in every bank with +stuck_all.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  localparam int STUCK_WORD = 300;
  localparam int STUCK_BIT = 37;

  logic [63:0] cells [512];
  logic [63:0] read_word;

  // PORT SELECT
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        selected = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        writing = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        reading = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // FAULTY BANK
  // Without +stuck_bank or +stuck_all every instance behaves as the kit's model. The bank is
  // found by its instance name, which the netlists keep as g_bank[N] inside an escaped name.
  bit faulty_bank = 1'b0;

  initial begin
    int    bank;
    string path;
    string name;
    if ($test$plusargs("stuck_all")) begin
      faulty_bank = 1'b1;
      $display("%m: bit %0d of word %0d stuck at 1", STUCK_BIT, STUCK_WORD);
    end else if ($value$plusargs("stuck_bank=%d", bank)) begin
      path = $sformatf("%m");
      name = $sformatf("g_bank[%0d]", bank);
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name) faulty_bank = 1'b1;
      end
      if (faulty_bank) $display("%s: bit %0d of word %0d stuck at 1", path, STUCK_BIT, STUCK_WORD);
    end
  end

  function automatic logic [63:0] faulty(logic [63:0] word, logic [8:0] location);
    if (faulty_bank && location == STUCK_WORD) word[STUCK_BIT] = 1'b1;
    return word;
  endfunction

  // ACCESS
  // A write with the read enable also set returns the written word.
  always @(posedge clock) begin
    if (selected && writing) begin
      cells[address] <= faulty((cells[address] & ~mask) | (data & mask), address);
      if (reading) read_word <= faulty((cells[address] & ~mask) | (data & mask), address);
    end else if (selected && reading) begin
      read_word <= faulty(cells[address], address);
    end
  end

  assign A_DOUT = read_word;
endmodule
