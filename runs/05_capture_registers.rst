Capture registers at the SRAM pins
==================================

The RTL then gated the SRAM read data with ``scan_mode`` ahead of each
capture register, so that capture is free of X. Synthesis grew to
439,620 um2 and the outline to 2,455.2 x 1,636.7 um. On that netlist the
global placer pulled some capture registers far from their pins, toward the
logic they feed, and the read path of bank 2 became the worst path:

.. code-block:: text

   Startpoint: u_template_port.g_bank[2].u_sram.memory
   Endpoint: u_template_port.g_bank[2].u_sram.rdata[37]$_DFF_P_
     1.072 ^ u_template_port.g_bank[2].u_sram.memory/A_CLK
     7.839 ^ u_template_port.g_bank[2].u_sram.memory/A_DOUT[37]
     8.863 ^ rebuffer1467/X (sg13g2_buf_1)      load 0.208 pF, slew 1.305
     9.302 ^ u_template_port.g_bank[2].u_sram.rdata[37]$_DFF_P_/D
     0.087   slack (MET)

A repair buffer drove 208 fF of wire from the pin to the register, about a
millimetre. The read data of a 512-word bank leaves about 1.45 ns for wire and
setup, so the register must stand at the pin, as the plan says.

Fix
---

After global placement, ``flow/global_place.tcl`` follows each ``A_DOUT`` pin
through its single-fanout cells to the capture register and moves all of them
to just outside the halo in front of the pin (2,333 cells). Legalisation
gives them sites in the channel, and the chains are stitched afterwards.

The same run also changed the chain order within a stripe, so that the
smaller tree comes first and every chain ends on a ``clk_core`` flip-flop.
The lockup latches stay at the change of tree in chains 5, 6 and 7.

==============================  ==============  ==============
figure                          before          after
==============================  ==============  ==============
setup WNS, func slow            +0.087 ns       +0.398 ns
worst path                      bank 2 read     peak fit divisor
hold WNS, fast                  +0.031 ns       +0.051 ns
gcell edges over adjusted cap.  10              37
router violations               0               0
cell area                       569,417 um2     576,433 um2
utilisation                     51.66%          51.84%
==============================  ==============  ==============

The read paths are no longer among the ten worst setup paths (all over
+0.63 ns). Setup before repair after the tree fell to -0.856 ns, because the
registers' loads are now longer, and repair after the tree restored +0.973 ns.
