Layout runs
===========

Every run is OFFSETS = 9. Timing is the flow's own unless marked as
sign-off's, at the slow corner for setup and the worse of both corners for
hold, in the worst of func, mbist, shift and capture. Overflow counts the
gcell edges over the global router's adjusted capacity; no run had an edge
short of free tracks. DRC is the router's own count after fill.

=======================  ==============  ==========  =======  ==========  ========  =====  ============  ======
run                      stage reached   WNS ns      TNS ns   hold ns     overflow  DRC    cell um2      util
=======================  ==============  ==========  =======  ==========  ========  =====  ============  ======
placed                   placement       +0.478 *    0        -0.620 *    --        --     549,557       52.6%
01_pclk_balance          clock tree      +0.706      0        +0.101      --        --     568,090       53.1%
02_layer_adjustments     global route    +0.721      0        +0.084      138       --     572,997       53.2%
03_outline (1.20)        GDS             +0.642      0        +0.028      37        0      573,991       53.2%
03_outline (1.32)        GDS             +0.628      0        +0.035      6         0      569,954       51.9%
04_signoff_layout        sign-off        +0.667 s    0 s      +0.049 s    6         0      569,954       51.9%
05_capture (before)      GDS             +0.087      0        +0.031      10        0      569,417       51.7%
05_capture (after)       GDS             +0.398      0        +0.051      37        0      576,433       51.8%
06_crossings             GDS             +0.614      0        +0.048      10        0      577,398       51.6%
07_signoff_full          sign-off        +0.701 s    0 s      +0.038 s    10        0      577,398       51.6%
09_signoff_final         sign-off        +0.858 s    0 s      +0.043 s    29        0      580,162       51.9%
10_reset_bypass placed   placement       +0.249 *    0        -0.618 *    --        --     --            --
10_reset_bypass          sign-off        +0.738 s    0 s      +0.040 s    4         0      574,956       51.8%
11_signoff_pass          sign-off        +0.738 s    0 s      +0.040 s    4         0      574,956       51.8%
12_signoff_final         sign-off        +0.738 s    0 s      +0.040 s    4         0      574,956       51.8%
13_die_outline           sign-off        +0.852 s    0 s      +0.050 s    4         0      574,397       51.9%
14_closure               sign-off        +0.610 s    0 s      +0.035 s    5         0      567,782       51.8%
15_release               sign-off        +0.610 s    0 s      +0.035 s    5         0      567,782       51.8%
16_eco (first patch)     ECO sign-off    +0.610 s    0 s      +0.035 s    0 +       0      567,905       51.8%
16_eco                   ECO sign-off    +0.610 s    0 s      +0.035 s    0 +       0      567,758       51.8%
17_release_1_1 (1.0)     sign-off        +0.610 s    0 s      +0.035 s    5         0      567,782       51.8%
17_release_1_1 (1.1)     ECO sign-off    +0.610 s    0 s      +0.035 s    0 +       0      567,758       51.8%
18 (first spares)        sign-off        +0.968 s    0 s      +0.061 s    10        --     584,179       52.2%
18 (inverter tree)       GDS             +0.625      0        +0.031      7         --      598,346       52.5%
18 (buffer tree)         sign-off        +0.668 s    0 s      +0.069 s    3         0      590,052       52.3%
18_release_2_0           sign-off        +0.622 s    0 s      +0.054 s    15        0      587,385       52.2%
19_release_2_1           ECO sign-off    +0.622 s    0 s      +0.054 s    0 +       0      587,385       52.2%
20a (130 MHz)            GDS             -0.174      -0.317   +0.059      --        0      590,959       52.3%
20b (130 MHz)            sign-off        -0.017 s    -0.02 s  +0.057 s    --        0      590,244       52.3%
20c (130 MHz)            GDS             -0.164      -0.731   +0.071      --        0      592,616       52.4%
20d (130 MHz)            sign-off        +0.034 s    0 s      +0.063 s    --        0      596,390       52.5%
20e (130 MHz)            sign-off        +0.108 s    0 s      +0.062 s    --        0      595,956       52.5%
20i (130, 115 MHz)       sign-off        +0.184 s    0 s      +0.059 s    7         0      601,606       52.6%
                                         +1.187 s
20_release_3_0 (130)     sign-off        +0.173 s    0 s      +0.047 s    11        0      600,438       52.6%
20_release_3_0 (115)     sign-off        +1.176 s    0 s      +0.047 s    11        0      600,438       52.6%
21a (gates, tree)        clock tree      +0.060      0        +0.100      --        --     585,926       --
21b (lead ranking)       clock tree      +0.231      0        +0.100      --        --     587,399       --
21c (all gates)          sign-off        +0.018 s    0 s      +0.072 s    4         0      577,678       52.0%
21d (130, 115 MHz)       sign-off        +0.099 s    0 s      +0.072 s    4         0      577,680       52.0%
                                         +1.102 s
21_release_4_0 (130)     sign-off        +0.228 s    0 s      +0.072 s    4         0      577,685       52.0%
21_release_4_0 (115)     sign-off        +1.231 s    0 s      +0.072 s    4         0      577,685       52.0%
22a (80, 56 um; 130)     global route    +0.262      0        +0.088      37        --     582,502       65.9%
22b (90, 56 um; 130)     global route    +0.157      0        +0.033      201       --     582,553       65.9%
22c (100, 56 um)         floorplan       --          --       --          --        --     --            --
22a (130)                sign-off        +0.153 s    0 s      +0.063 s    37        0      582,528       66.0%
22a (115)                sign-off        +1.156 s    0 s      +0.063 s    37        0      582,528       66.0%
23a (4.0's; 130)         GDS             -0.107      -0.351   +0.060      --        0      574,180       --
23a (compact; 130)       GDS             +0.046      0        +0.040      --        0      --            --
23b (4.0's; 130)         GDS             -0.044      -0.165   +0.032      --        0      --            --
23c (4.0's; 130)         sign-off        +0.218 s    0 s      +0.044 s    10        0      571,443       51.8%
23c (4.0's; 115)         sign-off        +1.221 s    0 s      +0.044 s    10        0      571,443       51.8%
23c (compact; 130)       sign-off        +0.125 s    0 s      +0.033 s    27        0      577,627       65.8%
23c (compact; 115)       sign-off        +0.821 s    0 s      +0.033 s    27        0      577,627       65.8%
23d (compact; 130)       sign-off        +0.149 s    0 s      +0.043 s    42        0      578,463       65.8%
23d (compact; 115)       sign-off        +1.149 s    0 s      +0.043 s    42        0      578,463       65.8%
=======================  ==============  ==========  =======  ==========  ========  =====  ============  ======

\* ideal clocks and placement wires. s: sign-off's figures. +: the ECO's own route (incremental in run 16, in a scratch design in run 19) stored no congestion marker of its own. Runs 20a to 20e and 20i are layouts of release 3.0 at 130 MHz (20i passed sign-off at both grades, and its hand-off failed the read-back); run 20_release_3_0 (20j) is signed off at both grades on one layout. Runs 21a to 21d are layouts of release 4.0 at 130 MHz; run 21_release_4_0 (21e) is signed off at both grades on one layout. Runs 22a to 22c are compact layouts of release 4.0's netlist (bank channel and mirror gap in brackets), judged at 130 MHz; 22a's sign-off rows are whole runs, each ending in SIGNOFF PASS with --record, and ``make signoff`` from a clean clone of commit 06ab522 gave the same figures for 22a and for release 4.0's layout at both grades (run 22_release_5_0). --: not kept for that run. Runs 23a to 23d are layouts of release 5.1's netlist at 130 MHz: 23a with release 5.0's settings, 23b with both layouts' routed repair on the corners' extraction, 23c with the SRAM lead reach at 500 um (``make signoff`` from a clean clone of af1b1d5, whose compact layout missed the SRAM lead limit by 1 ps), and 23d with the lead measured again after the idle buffers go (compact layout only; release 4.0's layout is 23c byte for byte).
