Clock trees: pclk balanced to clk_core
======================================

The first tree was built on the placed database of the first outline, under
the shift constraints, so that ``test_clk`` covered both the ``clk_core`` and
the ``pclk`` port. The tree builder still balanced each port's net on its
own. The small ``pclk`` tree (159 registers, three levels) came out about
0.7 ns ahead of the ``clk_core`` tree (4,196 registers, eight levels):

.. code-block:: text

   [WARNING CTS-0928] By the timer the registers of test_clk lie 913.4 ps apart,
   over all ways and edges, derates included. That passes -max_skew.

   Clock test_clk (shift_slow)     min 0.53   max 1.44   skew 0.91
   Clock pclk (func_slow)          min 0.53   max 0.60
   Clock clk_core (func_slow)      min 1.02   max 1.44

That breaks the 0.6 ns skew limit in shift and capture, where one test clock
drives both trees (design review DR-9). A tree repair under the shift
constraints was tried once and undone by the tool itself, because it raised
the skew of ``clk_core`` from 305 to 347 ps.

Fix
---

After the tree, ``flow/clock_tree.tcl`` adds ``sg13g2_buf_4`` cells at the
``pclk`` root, one at a time, until the mean register arrival of ``pclk`` is
within 50 ps of the mean of ``clk_core`` at the slow corner. Six buffers were
needed on this outline and eight on the final one.

==========================  ================  ================
mean arrival, slow corner   before            after
==========================  ================  ================
``clk_core``                about 1.3 ns      1.323 ns
``pclk``                    about 0.56 ns     1.303 ns
``test_clk`` spread         0.91 ns           0.30 ns
==========================  ================  ================

The spread after the fix is that of the ``clk_core`` tree alone (1.071 to
1.375 ns at the slow corner, 0.530 to 0.709 ns at the fast one). Setup and
hold were then repaired in func, shift and capture at both corners together.
Hold repair added 2,359 um2, 0.42% of the cell area, because the earliest
SRAM clock pins (1.02 ns at the slow corner, early derate included) come out
of the tree ahead of the registers that launch into them.
