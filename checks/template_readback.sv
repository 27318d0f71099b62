package template_readback_pkg;

  localparam int BANKS = 8;
  localparam int BANK_WORDS = 512;

  // One template bank: the words that the updater wrote last, and the kit model's array behind them
  virtual class template_bank;
    int bank = -1;
    bit written [BANK_WORDS];

    pure virtual function logic [63:0] read(int address);
  endclass

  template_bank banks [$];

endpackage

// BANK WATCH
// Bound into every 512x64 macro, and the template banks are the only ones. The bank number is
// taken from the instance path, which the RTL and the flattened netlist spell alike.
module template_readback_bank;
  import template_readback_pkg::*;

  class bank_contents extends template_bank;
    virtual function logic [63:0] read(int address);
      return i_SRAM_1P_behavioral_bm_bist.memory[address];
    endfunction
  endclass

  bank_contents contents = new();

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") contents.bank = path.getc(i + 7) - "0";
    end
    banks.push_back(contents);
  end

  // Writes are taken on the model's own selected clock and controls, so that a netlist's
  // zero-delay clock tree cannot put them a delta away from the array write. A BIST write
  // takes its word out of the comparison again.
  always @(posedge i_SRAM_1P_behavioral_bm_bist.CLK_MUX) begin
    if (i_SRAM_1P_behavioral_bm_bist.MEN_MUX === 1'b1 && i_SRAM_1P_behavioral_bm_bist.WEN_MUX === 1'b1) begin
      if (i_SRAM_1P_behavioral_bm_bist.A_BIST_EN === 1'b0)
        contents.written[i_SRAM_1P_behavioral_bm_bist.ADDR_MUX] = 1'b1;
      else
        contents.written[i_SRAM_1P_behavioral_bm_bist.ADDR_MUX] = 1'b0;
    end
  end

endmodule

// READ-BACK
// The model keeps each subaperture's template as it expects it after the slot's update
// (templates), and template_known tells whether that expectation holds. Word w of subaperture
// s lies in bank s[2:0] at address {s[3], s[7:4], w} and holds values 4w to 4w + 3, lowest first.
module template_readback;
  import wfs_model_pkg::*;
  import template_readback_pkg::*;

  localparam int REPORTED = 20;

  function automatic void read_back();
    wfs_model model;
    bit       named [BANKS];
    bit       seen [SUBAPERTURES];
    int       compared = 0;
    int       differing = 0;
    int       unknown = 0;
    int       templates = 0;

    // banks and model
    foreach (banks[b]) begin
      if (banks[b].bank < 0 || banks[b].bank >= BANKS || named[banks[b].bank]) begin
        $error("TEMPLATE READBACK FAIL, a template bank without a number or with a repeated one");
        return;
      end
      named[banks[b].bank] = 1'b1;
    end
    if (banks.size() != BANKS) $error("template read-back: %0d template banks found, expected %0d", banks.size(), BANKS);
    if (maltonic_wfs_tb.models.size() == 0) begin
      $error("TEMPLATE READBACK FAIL, the bench has no model");
      return;
    end
    model = maltonic_wfs_tb.models[0];

    // written words
    foreach (banks[b]) begin
      for (int address = 0; address < BANK_WORDS; address++) begin
        bit [8:0]    location = 9'(address);
        int          index = {location[7:4], location[8], 3'(banks[b].bank)};
        int          word = location[3:0];
        logic [63:0] expected;
        logic [63:0] value;

        if (!banks[b].written[address]) continue;
        if (!model.template_known[index]) begin
          unknown++;
          continue;
        end

        for (int lane = 0; lane < 4; lane++) expected[16 * lane +: 16] = model.templates[index][4 * word + lane];
        value = banks[b].read(address);
        compared++;
        if (!seen[index]) templates++;
        seen[index] = 1'b1;
        if (value !== expected) begin
          differing++;
          if (differing <= REPORTED) begin
            $error("template bank %0d address %0d (subaperture %0d, word %0d) reads %h, the model expects %h",
                   banks[b].bank, address, index, word, value, expected);
          end
        end
      end
    end

    // verdict
    if (maltonic_wfs_tb.models.size() > 1) begin
      $display("template read-back: %0d configuration outcomes open, compared with the first", maltonic_wfs_tb.models.size());
    end
    if (unknown > 0) $display("template read-back: %0d written words left out, their templates unknown to the model", unknown);

    if (compared == 0) begin
      $error("TEMPLATE READBACK FAIL, no template word was compared");
    end else if (differing > 0) begin
      $error("TEMPLATE READBACK FAIL, %0d of %0d words differ", differing, compared);
    end else begin
      $display("TEMPLATE READBACK PASS, %0d words compared in %0d templates at %0.3f ns", compared, templates,
               maltonic_wfs_tb.period_ns);
    end
  endfunction

  final read_back();

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist template_readback_bank u_template_readback ();
bind maltonic_wfs_tb template_readback u_template_readback ();
