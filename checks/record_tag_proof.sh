#!/usr/bin/env bash
set -euo pipefail

mode=$1
work=$(realpath -m "$2")
root=$(realpath "$(dirname "$0")/..")
rm -rf "$work"
mkdir -p "$work"

# SOURCES
# The frontend reads no concurrent assertions, so each is left out of the copies, over all its lines.
sources="wfs_pkg.sv wfs_shift_pkg.sv wfs_clock_gate.sv wfs_sram_256x48.sv wfs_sram_256x64.sv wfs_divider.sv
  wfs_band_port.sv wfs_scheduler.sv wfs_correlator.sv wfs_peak_fit.sv wfs_noise_estimator.sv wfs_record_out.sv"
for source in $sources; do
  awk '/: assert property/ { skip = 1 } skip { if ($0 ~ /\);[[:space:]]*$/) skip = 0; next } { print }' "$root/rtl/$source" > "$work/$source"
done
cp "$root/checks/record_tag_proof.sv" "$work/"

# KIT CELLS
# The memories and the gating cell are black boxes, so their outputs are free.
{
  echo "(* blackbox *) module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK); endmodule"
  for width in 48 64; do
    echo "(* blackbox *) module RM_IHPSG13_1P_256x${width}_c2_bm_bist ("
    echo "  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [$((width - 1)):0] A_DIN,"
    echo "  input A_DLY, output [$((width - 1)):0] A_DOUT, input [$((width - 1)):0] A_BM, input A_BIST_CLK,"
    echo "  input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,"
    echo "  input [$((width - 1)):0] A_BIST_DIN, input [$((width - 1)):0] A_BIST_BM);"
    echo "endmodule"
  done
} > "$work/cells.sv"

# MODES
# The proof is k-induction over the helper invariants. The late variant is a bounded run
# long enough for two slots and a record of the first.
case $mode in
  prove)
    options="mode prove
depth 3"
    engine="smtbmc yices"
    defines=""
    ;;
  late)
    options="mode bmc
depth 180"
    engine="abc bmc3"
    defines="-D LATE_WEIGHT"
    ;;
  *)
    echo "usage: record_tag_proof.sh prove|late WORK_DIR"
    exit 1
    ;;
esac

# TASK
# Cut points free the slot context and the count of waiting windows, so that every tag and
# every opening that the slot spacing allows is covered. Freeing the sums, pixels and noise
# state also leaves the weight divide free to run or not.
{
  echo "[options]"
  echo "$options"
  echo
  echo "[engines]"
  echo "$engine"
  echo
  echo "[script]"
  echo "read_rtlil design.il"
  echo "cutpoint w:u_scheduler.slot_ctx w:u_scheduler.pending w:u_correlator.sum_values w:u_correlator.win_pixel"
  echo "cutpoint w:u_noise.state_next w:u_noise.square"
  echo "opt_clean"
  echo "splitcells"
  echo "opt -fast"
  echo "opt_clean"
  echo
  echo "[files]"
  echo "$work/design.il"
} > "$work/record_tag.sby"

# CLOCK GATES
# The engine takes every flip-flop as clocked on each step, so each gate becomes the load enable of the flip-flops below it.
cd "$work"
echo "read_slang $defines cells.sv $(echo $sources) record_tag_proof.sv --top record_tag_proof
hierarchy -top record_tag_proof
proc
flatten
opt_clean" > read.ys
GATE_SCRIPT=read.ys GATE_OUTPUT=design.il yosys -q -y "$root/checks/gate_enables.py" > gate_enables.log 2>&1 || { tail -20 gate_enables.log; exit 1; }
grep 'gate enables' gate_enables.log

sby -f record_tag.sby > proof.log 2>&1 || true
grep -E 'Assert failed|summary: (Elapsed clock|engine|counterexample)|DONE \(' proof.log || tail -20 proof.log
grep -q 'DONE (PASS' proof.log
