Crossings and the reset bypass
==============================

The first whole sign-off run was stopped part way, because a rebuild of the
same build folder (after an RTL change) replaced the netlist and DEF under
it. Its crossing check had already run, and its drafts gave the entries now
in the configuration:

.. code-block:: text

   FAIL  crossings    3 of 6 items passed
           fail unlisted/func: 3012 crossings with no [[crossing]] entry:
           presetn (asynchronous) to u_apb_reset.stages[1] (pclk), rst_core_n
           (asynchronous) to u_updater.value_active (clk_core), u_apb.apb_running
           (pclk) to u_apb.core_sync.meta[1] (clk_core) and 19 more
           scheme = "?"; from = ["presetn", "rst_core_n", "u_tap.scan_mode"]
           scheme = "?"; from = ["u_apb.transfer"]; to = ["scan_out", "u_apb.cfg_staged"]

Three kinds of finding needed more than an entry.

- ``scan_out`` took paths from ``pclk`` flip-flops, because chains 5 to 7
  ended on the ``pclk`` tree while func times ``scan_out`` on ``clk_core``.
  The chains now end on the ``clk_core`` tree (see 05_capture_registers).
- ``scan_mode`` was free in func and mbist, so every reset bypass mux
  joined the raw reset pin to its synchronised reset. The func constraints now
  hold the scan configuration register's output at 0, which it is in
  functional use.
- The handshakes, the held configuration and status words, and the BIST
  results read by the TAP are listed as synchroniser and qualified crossings.

After these changes the check on the last layout reads:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   FAIL  crossings    11 of 12 items passed
           fail reset/rst_core_n: presetn to u_apb.apb_running: stage 1 of 2
           (u_apb.apb_running) must feed one flip-flop of its own clock and
           nothing else, and feeds u_apb.core_sync.meta[1] ... and 108 more

Cause of the last failure
-------------------------

Synthesis did not keep the bypass mux of ``wfs_reset_sync`` as a mux. It built
``scan_mode ? rst_in_n : stages[1]`` from NAND gates and added the consensus
term ``rst_in_n & stages[1]``, so the reset pin of ``u_apb.apb_running`` is
reached as follows:

.. code-block:: text

   _01703_ <- _25975_ (sg13g2_nand3_1)
     _01698_ <- _25970_ (sg13g2_nand2_1)  <- presetn, u_apb_reset.stages[1]
     _01702_ <- _25974_ (sg13g2_nand2_1)  <- u_apb_reset.stages[1], scan_mode
     _01697_ <- _25969_ (sg13g2_nand2_1)  <- presetn, scan_mode

With ``scan_mode`` held at 0 the output equals ``stages[1]``, but the raw
reset is still wired into the cone, and the crossing check follows wires, not
values. A gated_by entry naming ``scan_mode`` did not change the result. The
cure is in the RTL or the synthesis script, which keep the mux as one cell
(for example an instantiated ``sg13g2_mux2_1`` in the reset wrapper, kept
from restructuring). Neither file belongs to the layout, so the failure is
left open with this cause.

====================================  =================  ==================
figure                                first drafts        last layout
====================================  =================  ==================
crossings with no entry, func         3,012              0
crossing items passed                 3 of 6             11 of 12
unread inputs not listed              22                 0
====================================  =================  ==================
