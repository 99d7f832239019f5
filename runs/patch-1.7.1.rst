==================================================
Release 1.7.1: constraint sources and the x8 views
==================================================

1. Constraint sources
=====================

Each configuration names its functional and shift constraints once, as the
files of its two sign-off modes (the ``[[mode]]`` entries of
``signoff/CONFIG.toml``). ``flow/config.mk`` reads them with
``scripts/mode_sdc.py`` into ``SDC`` and ``SHIFT_SDC``, and make passes
both to every stage: the layout, the project checks, the views, the worst
paths, the power runs, the arrangement comparisons and the measurement of
release 1.4, which reads the modes of its own sign-off file. Synthesis reads
the functional file of the configuration whose netlist it writes, so the
east-west netlist that the north-south derivative and the grade share is
synthesized under the east-west file, as before. The layout settings stop
with ``settings: FAIL SDC is not set`` when a stage is started without the
files, and no east-west default stands behind them any more: the defaults
in ``flow/flow.mk``, ``flow/settings.tcl``, ``tools/tools.mk``,
``flow/views.mk`` (``VIEW_SDC_DIR``) and ``scripts/views_sdc.tcl``
(``SOURCE_SDC``) are gone, and the x8 and grade settings and the cold
measurement settings no longer set the files.

The constraint files that each stage reads are given in the following
table, as functional file and shift file, for commit ``d4195ea`` (before)
and for the scripts of this release (after). F and S stand for
``constraints/func.sdc`` and ``constraints/shift.sdc``, F8 and S8 for the
x8 derivative's files in ``constraints/x8/``, and Ft and St for the
grade's in ``constraints/xt/``. A dash marks a stage that does not run for
the configuration or a mode that the stage does not read. Where before and
after agree, the entry is given once. The power breakdown reads the
sign-off's power folder and no constraint file.

================================  ==============  ==============  ==================  ==============
Stage                             East-west       North-south     x8                  Grade
================================  ==============  ==============  ==================  ==============
Synthesis and its sign-off fault  F / -           F / - (shared   F8 / -              F / - (shared
                                                  netlist)                            netlist)
Run-time SRAM and lane views,     F / S           F / S           F8 / S8             Ft / St
``sram_margin``
Layout, floorplan to final        F / S           F / S           F8 / S8             Ft / St
Clock insertion, worst paths,     F / S           F / S           F8 / S8             Ft / St
SRAM paths, fill cost, power
Views: work constraints, models,  F / S           F / S           before F / S,       Ft / St
chip constraints, model check                                     after F8 / S8
Model headers name                F / S           F / S           F8 / S8 (before:    Ft / St
                                                                  not the file read)
``lane_port_paths`` (new)         --              --              F8 / S8             --
Arrangement comparisons           F / - (the      F / -           F8 / -              --
                                  reference)
``make measure_corners``,         F / S           --              --                  --
sign-off runs
``make measure_corners``, clock   before F / St,  --              --                  --
insertion                         after F / S
``make measure_corners``, tree    F / -           --              --                  --
levels, endpoints, reads
Sign-off runs                     F / S           F / S           F8 / S8             Ft / St
================================  ==============  ==============  ==================  ==============

Two stages read another configuration's file before this release. The x8
views were timed under the east-west files, because ``flow/views.mk`` took
``VIEW_SDC_DIR`` with ``constraints`` as its default and only the grade set
it, while each model's header named the settings' file
(``constraints/x8/func.sdc``). The x8 work constraints of release 1.7's
build hold no derate of the 1024x8 lanes, and its views log reads
``views: func.sdc from constraints/func.sdc``. ``make measure_corners``
read release 1.4's shift-mode insertion under the grade's settings, so
under ``constraints/xt/shift.sdc`` (``read constraints/xt/shift.sdc`` in
its log). Every other stage read its configuration's own files, though for
the east-west block and the north-south derivative through defaults.

The views rule now refuses a source other than its configuration's mode
file, which it reads again from the sign-off file, and the first line of
each work constraint names the file it was written from. The model writer
and the chip constraint writer take the source from that line, name it in
their headers, and refuse a line that names another file. No project check
tests which file a rule read, since that would test the build scripts. The
refusals were each seen once on a bad input, as given below.

.. code-block:: text

   bad input: make CONFIG=ppm_demapper_x8 SDC=constraints/func.sdc, views work constraints
   views: FAIL constraints/func.sdc is not the func mode's file of ppm_demapper_x8, constraints/x8/func.sdc in signoff/ppm_demapper_x8.toml
   bad input: x8 model written from work constraints whose first line names constraints/func.sdc
   views: FAIL /tmp/vw_bad_func.sdc was written from constraints/func.sdc, not from the func mode's file constraints/x8/func.sdc
   bad input: scripts/worst_paths.tcl started without SDC
   settings: FAIL SDC is not set, the configuration's mode files come from make
   bad input: make -f tools/tools.mk synth without SYNTH_SDC
   synthesis: no func constraints, make synth CONFIG=NAME names them

The sign-off's synthesis faults now run ``make synth CONFIG=NAME``, so that
they take the functional file from the configuration too. The withdrawn
macro still stops the x8 synthesis with ``rtl/sram_256x32.sv uses
sky130_sram_2kbyte_1rw1r_32x512_8, which is not in the memory list``.

2. Layouts and views rebuilt
============================

Run ``trial-171`` built the four layouts with their GDS and views from the
scripts of commit ``e12d378``, side by side from the released netlists, in
a build folder of its own. Every routed DEF equals release 1.7's, as the
following table gives.

===================  ==============  ======================================
Configuration        Routed DEF      Views against release 1.7
===================  ==============  ======================================
``ppm_demapper``     10ea7b9f6a5e    6 models, pin and spare tables and 6
                                     chip constraint files equal
``ppm_demapper_ns``  d543b77aebbe    6 models, tables and 6 chip
                                     constraint files equal
``ppm_demapper_x8``  ef6ac5783073    6 models and tables equal, 6 chip
                                     constraint files differ in two
                                     comment lines
``ppm_demapper_xt``  e915165dad3c    10 models, tables and 10 chip
                                     constraint files equal
===================  ==============  ======================================

3. The x8 views
===============

``make views CONFIG=ppm_demapper_x8`` wrote the views again from the
released routed layout (``ef6ac5783073``) under ``constraints/x8/``. The
six Liberty models equal those of ``lib/x8/`` byte for byte, so the models
of release 1.6 stand as issued and none is committed again. A model holds
port arcs alone, the lanes are no sinks of the clock tree, the lane derates
stay inside the arcs between registers, and the one input that reaches a
lane select (``scan_en``) is held constant in both modes, so no arc could
change. ``check_timing_model`` passes for all six modes and corners on the
rebuilt models and chip constraints.

The chip constraints were compared by mode and corner with those that
release 1.6's commit (``e119c44``) writes from the same layout. All six
differ in the same two comment lines alone, as below for the functional
mode at ss_100C_1v60. The second counts the derates on the block's own
library cells, which the x8 files give for both macro shapes.

.. code-block:: text

   5c5
   < # Written by scripts/views_sdc.tcl (make views) from constraints/func.sdc and the
   ---
   > # Written by scripts/views_sdc.tcl (make views) from constraints/x8/func.sdc and the
   26c26
   < # block, the 2 on its own library cells among them. Slew limits and the
   ---
   > # block, the 4 on its own library cells among them. Slew limits and the

``lane_port_paths`` searched every path from an input port to a lane pin
and from a lane to an output port on the x8 layout under its own
constraints, one session per mode and corner on the views' parasitics,
unconstrained paths included, with ``scan_en`` and ``test_mode`` held by
the modes' cases. It also lists any port in the fan-in of the lane inputs
or the fan-out of the lane outputs, following the arcs that case analysis
leaves but no exception, so that a false path cannot hide one. Its result
lines are given below. No path was found.

.. code-block:: text

   lane_port_paths: func ss_100C_1v60 in_to_lane 0 lane_to_out 0 fanin_ports 0 fanout_ports 0
   lane_port_paths: func tt_025C_1v80 in_to_lane 0 lane_to_out 0 fanin_ports 0 fanout_ports 0
   lane_port_paths: func ff_n40C_1v95 in_to_lane 0 lane_to_out 0 fanin_ports 0 fanout_ports 0
   lane_port_paths: shift ss_100C_1v60 in_to_lane 0 lane_to_out 0 fanin_ports 0 fanout_ports 0
   lane_port_paths: shift tt_025C_1v80 in_to_lane 0 lane_to_out 0 fanin_ports 0 fanout_ports 0
   lane_port_paths: shift ff_n40C_1v95 in_to_lane 0 lane_to_out 0 fanin_ports 0 fanout_ports 0

Its test removes the case on ``scan_en`` from the shift constraints. The
search then finds the 16 paths from ``scan_en`` to the lanes' ``csb0``
pins (four lanes, early and late, both edges), unconstrained since neither
mode gives the port an input delay:

.. code-block:: text

   bad input: shift constraints without set_case_analysis on scan_en, ss_100C_1v60
   lane_port_paths: shift ss_100C_1v60 in_to_lane 16 lane_to_out 0 fanin_ports 1 fanout_ports 0
   lane_port_paths: refused no_scan_case, as it must

No constraint change can connect a lane to an output port, so the output
side has no bad input of its own. Searched from the lanes alone, the same
forms find the 256 paths to the 64 register pins behind the ``dout0``
pins, and none once the search must end at an output. The timer has no
arc into ``addr1``, ``csb1``, ``clk1`` and ``wmask0`` (tied) nor out of
``dout1`` (``clk1`` tied low), and in shift mode none into ``csb0``. The
search was not run with arcs through reset pins; a probe with them found
no path to a lane either.

4. The endpoint classifier
==========================

``scripts/endpoint_table.tcl`` now reads the parasitics before the
constraints, as the sign-off and ``scripts/survivor_reads.tcl`` do, so
that the register to which the port budgets and the reset recovery refer
is chosen on extracted clock nets. ``make measure_corners`` was run again
on release 1.4's routed layout (``10ea7b9f6a5e``), with the east-west
block's own shift file, and ``runs/corners-1.4.rst`` was written again from
it. The classifier's figures at ss -40 °C and 10.0 ns are given in the
following table.

========================================  ==============  ==============  ==========
Figure                                    Before          After           Sign-off
========================================  ==============  ==============  ==========
Worst setup endpoint                      -1.317 ns       -1.317 ns       -1.315 ns
Worst core reset recovery                 +0.075 ns       -0.050 ns       -0.051 ns
Reset recovery endpoints failing          0               16              --
Worst port path                           +0.361 ns       +0.300 ns       --
Failing endpoints of ``u_slot_input``     0               9               --
========================================  ==============  ==============  ==========

The setup classes did not move. The sign-off runs of the measurement read
the same modes as before and give the same figures. The shift-mode
insertion, now read under ``constraints/shift.sdc``, is the same as under
the grade's shift file (report equal line for line, latest sink 3.952 ns at
ss -40 °C), since the two files differ only in the SRAM's late derate,
which no clock arrival passes.

5. Not run
==========

The sign-off's own checks were not run on these scripts outside the
release run. ``make release`` of this release builds every configuration
from a clean checkout and compares its netlists and routed DEFs with
release 1.7's (``runs/release-1.7.1.rst``).
