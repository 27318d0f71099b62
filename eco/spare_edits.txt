# Release 2.1: the connections that the metal-only ECO makes on release 2.0's routed database.
# Each line is INSTANCE PIN NET: the pin leaves its present net and joins NET, which is made if the design has none.
# The spares named here are the ones that the ECO uses. They keep their names and places; every other spare stays free.
# Nets were chosen from release 2.0's final netlist: the true polarity of the signal, the copy nearest the spares, and room under the fanout limit of 8.

# RV-8 and RV-9: done_flag and bist_req take trst_n and not (scan_mode and scan_en) as their asynchronous reset.
# net13147 is a buffered copy of u_tap.scan_mode (2 loads), net5689 a buffered copy of scan_en (1 load),
# and net11599 the trst_n branch that reset both registers (6 loads, 5 afterwards).
spare_tap2_nand2_2 A net13147
spare_tap2_nand2_2 B net5689
spare_tap2_nand2_2 Y eco_scan_shift_n
spare_tap2_and2_1 A eco_scan_shift_n
spare_tap2_and2_1 B net11599
spare_tap2_and2_1 X eco_request_rst_n
u_tap.done_flag$_DFFE_PN0P_ RESET_B eco_request_rst_n
u_tap.bist_req$_DFFE_PN0P_ RESET_B eco_request_rst_n

# IDCODE version 3: data_shift[28] captures 1 with IDCODE selected.
# _47521_ (o21ai) makes the capture value of data_shift[28]; its A2 input _23868_ holds the status term, whose
# zero reaches the register on an IDCODE capture. _23730_ is low exactly on an IDCODE capture (it feeds the bits
# that are 1), so the AND2 forces A2 low then and the o21ai gives 1.
spare_tap_and2_1 A _23868_
spare_tap_and2_1 B _23730_
spare_tap_and2_1 X eco_idcode_28
_47521_ A2 eco_idcode_28
