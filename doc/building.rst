Building and commands
=====================

The repository builds from its own checkout and the installed tools, which
the *Tools* note in tools/ lists with the step that each one runs. The
sign-off command ``signoff`` (version 1.6d) is needed for every check, and
only its verdict SIGNOFF PASS counts as signed off. The record-tag proof in
``make signoff`` also needs the open formal tools SymbiYosys and Yices.
Point ``build/`` at a scratch folder with plenty of space before the first
run.

Make needs these from the environment, and gives each but ``HOME`` a
default:

==============  ==========================  =====================================================
variable        default                     use
==============  ==========================  =====================================================
``HOME``        none, must be set           the layout extractor that sign-off's LVS runs crashes
                                            when it is unset; an empty folder will do
``PDK_ROOT``    /opt/pdk                    the IHP SG13G2 kit
``FLOW_HOME``   /opt/orfs/flow              the flow's IHP SG13G2 platform (LEF, Liberty, RC)
``PYTHON_EXE``  /opt/eda/bin/python3        a Python with the klayout module, for the GDS
                                            read-back of ``make check-views``
==============  ==========================  =====================================================

Both layouts are built from one synthesized netlist. Every layout, view
and check target works on release 4.0's layout in build/layout/ unless
``LAYOUT=compact`` is given, which selects the compact layout in
build/layout_compact/, with its checks in build/checks_compact/ and its
views in build/handoff_compact/. ``make signoff`` builds and signs off both.

``make signoff`` over both layouts and four configurations took 112 minutes
with the layout on four threads and ``SIGNOFF_JOBS=8``, with only ``PATH``
and ``HOME`` set; one sign-off run takes about 26 minutes, most of it in
DRC. The views comparison, abstract comparison and ``make signoff-bist``
take about 15 more.

==================================  =======================================================
command                             result
==================================  =======================================================
``make ci``                         the test command: sign-off's lock, design, bench,
                                    mutant and coverage checks, the bench at 130 MHz,
                                    the stuck-bit BIST run, and for each layout the flow
                                    through placement at 130 MHz, equivalence, early
                                    sign-off at both grades, floorplan rules, scan
                                    shift and spare rules
``make synth``                      synthesis
``make place``                      synthesis to detailed placement, with the timing
                                    summary after placement
``make route``                      to the routed database, DEF and GDS
``make views``                      hand-off views in build/handoff/, after sign-off,
                                    whose reports give the IR results of both grades
``make check-views``                the views read back in a fresh session
``make views-compare``              the Liberty views timed against the flat block
``make checks``                     the own checks on the newest stage
``make checks-bad``                 each own check refusing its bad input
``make bench-stuck``                the ``bist_stuck`` run with the stuck-bit SRAM
                                    model, in both simulators
``make signoff``                    both layouts from an empty build, then sign-off with
                                    ``signoff/maltonic_wfs.toml`` and
                                    ``signoff/maltonic_wfs_130.toml`` (release 4.0's
                                    layout), ``signoff/maltonic_wfs_compact.toml`` and
                                    ``signoff/maltonic_wfs_compact_130.toml`` (compact
                                    layout), and the own checks on each layout
``make pin-record LAYOUT=compact``  the compact layout's pin places found again by query
                                    and written to flow/pin_places_compact.tcl
``make signoff SIGNOFF_FLAGS=...``  the same, with flags for sign-off (``--record``);
                                    ``SIGNOFF_JOBS=8`` gives sign-off eight jobs while the
                                    layout keeps its pinned four threads
``make signoff-bist``               power and supply drop under BIST at both grades of
                                    both layouts, after ``make signoff``
``make picture``                    the layout picture in doc/
``make power-sources``              sign-off's supply feed points for the routed outline
``make gate-duty``                  each clock gate's duty on the workload and the
                                    flip-flops that it clocks (for the gating table)
``make power-estimate``             a power estimate of a layout stage from the
                                    workload's activity (``POWER_STAGE=``, default
                                    placement), to judge changes before routing
``make check-sram-lead``            each macro's clock lead over its read registers
``make grade-timing``               the final database timed on the flow's parasitics
                                    under both grades' functional constraints
``make check-template-readback``    the updated templates read back at 130 MHz, RTL
                                    and final netlist
``make check-spares``               the spare cells' count, rules and reach on the newest
                                    stage
``make check-spares-bad``           the spare check refusing a layout with one group
                                    removed
``make check-spares-used-bad``      the spare check refusing the database with release
                                    2.1's list of used spares
``make lef-compare``                the abstract in build/handoff/ against a reference
                                    abstract given as ``REFERENCE_LEF=path``, such as
                                    release 2.1's
``make check-lef-compare-bad``      the comparison refusing a copy with one pin moved
``make eco``, ``make eco-signoff``  the metal-only ECO stage and its sign-off, for a
                                    later fix that brings its patches, edit list and
                                    configuration (none in release 4.0)
==================================  =======================================================

``.ci/run`` installs what it needs and runs ``make ci``.
