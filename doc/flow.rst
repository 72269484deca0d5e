Flow guide
==========

Spiraea-ARC is built by its own Yosys and OpenROAD flow on the ASAP7 kit: one Tcl
script per stage, each a session of its own that reads the previous stage's
checkpoint and writes its own, driven by ``make``. The same stage scripts build the
hardened bank (``arc_bank``) and the top (``arc_top``). What differs between the
levels sits in ``flow/LEVEL/``, and what the kit gives sits in ``flow/tech/``. This
guide is for you if you bring up the next block on this flow.

Stages
------

Every stage runs with ``LEVEL`` set to the level's name and writes into
``build/LEVEL/``, with its log in ``build/LEVEL/logs/`` and its reports in
``build/LEVEL/reports/``. The top reads the bank's views: the early ones of the
placed bank up to its own placement, the final ones of the finished bank from its
clock tree on.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Stage
     - Command and script
     - Reads
     - Writes
   * - Synthesis
     - ``make synth``, ``flow/scripts/synth.tcl`` (Yosys)
     - the RTL (the bank only ``rtl/arc_bank.f``), the level's ``config.tcl``, the
       Liberty files and the don't-use list
     - ``synth.v``
   * - Floorplan
     - ``make floorplan``, ``flow/scripts/floorplan.tcl``
     - ``synth.v``, the functional constraints, ``flow/LEVEL/floorplan.tcl``
     - ``floorplan.odb`` with the core, macros, pins and taps
   * - Power grid
     - ``make pdn``, ``flow/scripts/pdn.tcl``
     - ``floorplan.odb``, ``flow/LEVEL/pdn.tcl``
     - ``pdn.odb``
   * - Placement
     - ``make place``, ``flow/scripts/place.tcl`` with ``scan.tcl``
     - ``pdn.odb``, ``flow/LEVEL/place_steps.tcl`` if present
     - ``global_place.odb`` (CI stops here), ``place.odb`` after the scan swap,
       repair to the placement margin, the input ports' hold repair where the
       level asks for it, and legalization
   * - Clock tree
     - ``make cts``, ``flow/scripts/cts.tcl``
     - ``place.odb``, ``flow/LEVEL/cts_steps.tcl`` if present
     - ``cts.odb`` with the tree, setup and hold repaired to the tree's margins
   * - Global route
     - ``make grt``, ``flow/scripts/route.tcl`` (``ROUTE_STAGE=global``)
     - ``cts.odb``, ``flow/LEVEL/cts_steps.tcl`` if present
     - ``grt.odb`` with the guides, repaired to the global-route margins
   * - Detailed route
     - ``make route``, ``flow/scripts/route.tcl`` (``ROUTE_STAGE=detail``)
     - ``grt.odb``
     - ``route.odb``, or ``route_failed.odb`` when violations are left
   * - ECO
     - ``make eco-slew``, ``flow/scripts/eco.tcl`` in a clock pass
       (``ECO_PASS=clock``), a timing pass (``timing``) and a slew pass
       (``slew``), each on its own extraction of the stage before
     - ``route.odb``, then ``eco_clock.odb``, then ``eco.odb``;
       ``flow/LEVEL/eco_steps.tcl`` if present (and then ``cts_steps.tcl``)
     - ``eco_clock.odb``, ``eco.odb``, ``eco_slew.odb`` (levels in
       ``ECO_LEVELS``, both levels here); the slew pass also keeps
       ``eco_slew_roundN.odb`` of each of its rounds
   * - Finish
     - ``make finish``, ``flow/scripts/finish.tcl``
     - ``eco_slew.odb``, or ``route.odb`` for a level left out of ``ECO_LEVELS``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``
   * - Bank views
     - ``make bank-views``, ``flow/scripts/views.tcl``
     - the bank's ``place.odb`` (early) or ``final.odb`` with ``final.spef``
     - the abstract LEF and the SS, TT and FF timing views

Each stage script starts from ``flow/scripts/openroad.tcl`` (or
``back_end.tcl`` from the clock tree on), which reads the level's configuration,
the technology files and the margin table. It also holds the checks that stop a
stage on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply pin.

Checkpoints and reruns
----------------------

A stage reruns when the content of its inputs changes, not their dates. For each
stage ``make`` writes a stamp in ``build/LEVEL/stamps/`` that holds a hash of the
stage's inputs: the previous checkpoint, the stage scripts, the level's files, the
shared flow files (``setup.tcl``, the technology lists and ``layer_rc.csv``), the
figures of ``margins.csv`` for level ``*`` and for the stage's own level, and the
tool's version. The detailed route and the ECO also hash the thread count, because
the router's result depends on it. The stamp is rewritten only when the hash
differs, so touching a file reruns nothing. A change to ``layer_rc.csv`` reruns
every level from synthesis, and a new margin reruns only its level; the basis
column of ``margins.csv`` is not hashed.

To rerun one stage alone, delete its stamp. To run a stage script by hand, give it
the environment that ``make`` gives it (``LEVEL``, ``BUILD_DIR``, ``TECH_DIR``,
``THREADS`` and the stage's own variable, for example ``ROUTE_STAGE``). When the
detailed router ends with violations, the route stage writes the database and
checks each of the router's markers afresh on it, in a new process, in a box
5 um beyond the marker (``checked_violations`` in ``flow/scripts/route_repair.tcl``
and ``flow/scripts/route_check.tcl``; the routed ECO counts the violations of
each of its detailed routes in the same way); a marker stands when
the fresh check finds one of the same type on the same layer touching it. The
markers that stand replace the router's report (``route_drc.rpt``), and the
router's own stays beside it (``route_drc_router.rpt``). The router's state in
memory can hold markers that the written database does not: the top's route TR7
reported two shorts whose wires the database did not hold. A route whose markers
still stand destroys the wires of the nets that they name and routes again, at
most twice (``violation_nets`` in ``flow/scripts/route_repair.tcl``, which the
routed ECO shares); if violations are still left, it writes ``route_failed.odb``
for diagnosis and stops;
no stage takes it, and ``finish.tcl`` accepts only ``route``, ``eco`` and
``eco_slew`` as its source. Keep ``THREADS`` the same for every run that you
compare, because the global and detailed routers give different results at
different thread counts.

Run one ``make`` at a time in a checkout. The top's stages need the bank's
views, so a target of the top first brings the bank's stages up to date; a
second ``make`` started while the first is in a bank stage whose stamp changed
starts that stage again on the same files. To run a level's stages beside
another level's, give each its own checkout and ``build/`` folder.

Configuring a new level
-----------------------

A new level needs a folder ``flow/LEVEL/`` and constraints ``constraints/LEVEL.func.sdc``
and ``constraints/LEVEL.shift.sdc``. The stage scripts find every object by query,
so the level's files name ports, macros and clocks, never coordinates taken from a
run.

.. list-table:: Files of a level
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``config.tcl``
     - The ``level`` array: ``top``, ``rtl_files``, ``blackboxes`` and
       ``extra_lefs`` and ``extra_libs,CORNER`` for hardened blocks,
       ``kept_registers``, ``min_layer``, ``max_layer``, ``min_clock_layer``,
       ``utilization`` and ``scan_chains`` (the scan ports of each clock). A level
       may also set ``closed_layer``, ``clock_wire_layers``, ``clock_trunk_rule``
       (its width and spacing are set where the rule is made: on ASAP7's M6 and
       M7 a wire wider than the minimum must be an odd multiple of it and needs
       72 nm of spacing), ``early_registers`` (registers hung on a clock-gate
       strip rather than a leaf, and moved beside the driver of the net that
       they hang on, for a register whose output feeds clock-gate enables across
       the level),
       ``global_route_adjustments``, ``channel_adjustments`` (the global router's
       capacity on some layers in the channels beside hardened blocks, which the
       route stage and the routed ECO apply; a layer with supply wires in a
       channel stops the stage, since the global router's region adjustment
       underflows to 65,535 tracks in a cell that the wires leave without one) and ``grt_repair_wires``, as the top
       does and explains, and
       ``port_register_latency``, as the bank does (see `Stage margins`_).
   * - ``floorplan.tcl``
     - The core size from the netlist's area and ``level(utilization)``, the macro
       placement, and the pin order with ``place_pin_row``. The pin order of the
       wide interfaces comes from the block on the other side of the edge.
   * - ``pdn.tcl``
     - The power grid: rails, straps and the layers that carry the supply pins.
   * - ``place_steps.tcl``
     - Optional. ``after_global_place`` and ``after_repair`` run at those points
       of the placement.
   * - ``cts_steps.tcl``
     - Optional. ``before_tree`` and ``after_tree`` run around the tree builder,
       for example to split the clock into branches or to hang hardened blocks on
       them. ``after_global_route`` runs in the global-route stage once the
       design is routed, for example to balance the branches again on the
       global routes. At the top it ends by copying the guides of the banks'
       pin nets that enter a global-route cell split by a bank's edge into the
       next cell outward (``widen_edge_guides``), since only a sliver of such
       a cell lies outside the bank's obstruction.
   * - ``eco_steps.tcl``
     - Optional. ``eco_timing_steps`` runs at the start of the routed ECO's
       timing pass, on the extracted wires, before any split or repair. At the
       top it balances the columns again by the ends of their delay chains,
       sizes the banks' pin buffers, moves the buffers of each repeater chain
       into a north-row bank that crosses the south row of banks more than
       once to the two mouths of one channel (``unfold_crossing_chains``), and
       then reads the extraction again with the changed nets estimated. The
       top's file also replaces the ECO's detailed route (``route_in_detail``)
       for its timing pass: every signal wire is destroyed and the whole block
       is routed in detail on the guides of the ECO's incremental global route,
       since the route of the changed nets alone did not converge there (TE12);
       the nets of any violations left are routed again, at most twice. The
       file may source ``cts_steps.tcl`` for its helpers; it is an input of the
       ECO's timing pass alone, so a change to it reruns no stage before it.

The bank needs only the first three files. The top uses all six, because its
registers are pulled into the strip under their banks and its clock is built as a
trunk with one branch for each column.

Technology set-up and cell lists
--------------------------------

``flow/tech/make_tech.tcl`` reads the installed ASAP7 platform under
``$FLOW_HOME`` and writes three files into ``flow/tech/``:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``libraries.tcl``
     - The technology and cell LEFs, the macro views, and the Liberty files,
       voltage and temperature of each corner (SS, TT and FF)
   * - ``dont_use.tcl``
     - The cells that synthesis and the back end must not use, by group with the
       reason for each, and the hold buffers freed after synthesis
   * - ``clock_cells.tcl``
     - The clock buffers and inverters, the root buffer, tap, tie and filler cells

Run ``make tech`` after the kit changes, and commit the result with the change
that needs it. ``make tech-check`` writes the files again into ``build/tech/generated/`` and
fails on every committed file that differs, and CI runs it as its first step
(``ci-tech``). The generator is the place to change a list, never the generated
file.

Layer RC table
--------------

The placement, clock tree and global-route stages estimate wire parasitics from
``flow/tech/layer_rc.csv``: a resistance and a capacitance per micron for each
metal layer and a resistance for each via cut. ``set_stage_layers`` sets them with
``set_layer_rc``, and sets the estimate of placement and the clock tree, which do
not know the layer of a wire, to the mean of M2 to M5 for signals and to M5 for
clocks. The global route reads each layer's own value along its guides.

The table is fitted to the kit's extraction of the routed block. ``make rc-table``
extracts the final database of the fit level (``RC_TABLE_FIT_LEVEL``, the bank by
default) and of the check level (the top), then sets each layer's values to the
median per micron of that layer's wires over 20 um on the fit level. A layer that
the fit level does not route (M7 at the bank) is fitted on the check level, and a
layer or cut without signal wires keeps the kit's set-up value. The first line of
the table names the databases and runs, and each row says where its values come
from. You name the runs on the command line::

    make rc-table RC_TABLE_FIT_RUN=F5 RC_TABLE_CHECK_RUN=TF3

``make rc-table-check`` fits again into ``build/rc_table/`` and fails when the
committed table differs. Refit after a change of the kit's rules, of the routing
layers or of the routing style, and after the first full run of a new block.

The correlation figure (``make figures-rc_correlation LEVEL=...``) measures the
table on one level's final database as follows:

* The database is extracted again with the kit's rules and one RC segment for each
  wire shape, so that every segment's capacitance belongs to one layer. Each net's
  total must agree with the sign-off SPEF (the sum within 0.5%, and at most 1% of
  the nets beyond 0.5% each).
* A sample is one net's wires on one layer, when they are longer than 20 um.
* The table's estimate is the layer's capacitance per micron times those wires'
  routed length, and the measure is their own extracted capacitance, ground and
  coupling, as the SPEF counts it.
* The error is the estimate less the measure, over the measure. Per layer, the
  median error must be within 5% and the 95th percentile of its magnitude within
  15%.

Each layer's row also says whether the table was fitted on the database that it
judges. Whole nets over 20 um, with every piece of wire on every layer, are
recorded beside the layers but not judged. The limit is read per layer and per
wire, because a net that runs on several layers would otherwise mix their errors,
and a net counted only for its main layer would bring in the errors of the
others.

.. list-table:: Correlation of the fitted table (runs F5 and TF3)
   :header-rows: 1

   * - Layer
     - Bank F5, wires
     - Bank median, 95th percentile
     - Top TF3, wires
     - Top median, 95th percentile
   * - M2
     - 225
     - +0.0%, 26.1% (fitted)
     - 3,512
     - -1.8%, 43.3% (held out)
   * - M3
     - 1,522
     - +0.0%, 21.1% (fitted)
     - 4,339
     - +3.9%, 68.0% (held out)
   * - M4
     - 929
     - +0.0%, 32.7% (fitted)
     - 4,494
     - -1.1%, 42.3% (held out)
   * - M5
     - 888
     - +0.0%, 68.3% (fitted)
     - 2,627
     - -0.6%, 58.4% (held out)
   * - M6
     - 662
     - +0.0%, 68.5% (fitted)
     - 1,704
     - -12.8%, 32.6% (held out)
   * - M7
     - not routed
     -
     - 616
     - +0.0%, 68.8% (fitted)
   * - Whole nets
     - 4,722
     - +0.6%, 35.4% (recorded)
     - 13,554
     - -2.0%, 50.3% (recorded)

The medians meet the limit wherever the table was fitted, and on the held-out top
for M2 to M5. A table fitted on the top instead gives the bank's wires medians of
+1.8%, -3.7%, +1.1%, +0.6% and +14.7% on M2 to M6. Both levels agree within 4% on
M2 to M5, while M6 parts by 13% to 15%, since the bank's M6 runs sparsely over its
memories and the top's M6 carries dense buses.

The 95th percentile misses on every layer at both levels, and no table can close
it. One wire's capacitance per micron depends on its neighbours: on the bank's M5
it ranges from 0.080 fF/um alone to 0.256 fF/um between two neighbours, and the
10th and 90th percentiles lie 33% below and 19% above the median. A per-layer
value, which is all that the estimate of placement and global routing takes,
cannot follow that spread.

The figure also reports, per layer, the lowest 95th percentile that any one
capacitance per micron reaches on the judged wires themselves (a search from 0.5
to 1.5 times their median). On the samples that the table was fitted on (bank F5,
top TF3) it is 20.7%, 17.5%, 23.9%, 38.0% and 43.5% on the bank's M2 to M6, and
32.3%, 35.9%, 31.4%, 37.2%, 31.4% and 41.2% on the top's M2 to M7, each at 81% to
96% of the median, that is at a median error of -4% to -19%. No per-layer table
meets 15% on any layer of either level, so the 95th-percentile limit stays open
for the table, with this bound as its reason.

Stage margins
-------------

Every stage repairs setup to its own margin, which ``stage_margin`` reads from
``flow/tech/margins.csv`` by level and stage. A level without rows of its own takes
the rows of level ``*``, which are the starting margins of a block that has not yet
been routed. The margin check of the figures (``make figures-margins``) judges the
requirement that no path that fails after extraction shows positive slack, less
its margin, at placement or after the clock tree.

The margins are derived from the slack shift between each stage and the extracted
result, per level, on the databases of one run:

#. Each stage's database is timed at SS with the current layer table and the
   functional constraints, and each endpoint's setup slack is recorded.
#. The near-critical endpoints are those with less than 100 ps of setup slack
   after extraction.
#. For each of them, the worst path's launch and capture clock arrivals are read
   at every stage. The shift (the stage's slack less the final slack) splits into
   the change of the path's clock skew and the rest, the data part, which holds
   the wire estimate's error and the repairs of later stages.
#. The stage's setup margin is the 95th percentile of the data parts, rounded up
   to 5 ps.

Take every database of one derivation from one run. A stage of one run set against
the extracted result of another compares two trees and two sets of hold cells: the
bank's tree-stage margin came out at 110 ps with B9's tree against F5's final
database, and at 35 ps from B9 alone.

The clock part is not a margin. A tree whose skew moves by hundreds of picoseconds
between a stage and the end is fixed in the tree, because a margin that large would
have the repair chase every path of the level.

A margin covers the error of the stage's estimates, not the delay that a later stage
adds in a way known beforehand. Such delay goes in at the stage that can predict it.
The bank's input ports are the case in point: the registers behind them are clocked
later at FF than the mean arrival from which the ports' zero minimum input delay
counts, so the tree stage used to give each port path two or three hold cells, up to
240 ps at SS, which placement never saw. A level may set ``port_register_latency``
in its ``config.tcl``, a dictionary from a clock to the lateness of its input port
registers at FF in the level's previous tree. With it, the placement stage reads the
FF corner as well as SS, buffers the ports, and after its setup repair gives the
registers that take an input port on D that latency and repairs hold on the input-port
paths alone, with the tree stage's hold margin. The latency is then removed,
and the tree stage tops up what the estimate missed. Take the value from the
previous tree's hold paths: the capture clock less the launch clock of each input
port register at FF, at its median.

The margins of both levels, and the shifts that they come from, are in
*Specification*, section "Stage margins". The figures script writes the
derivation into ``margin_derivation.csv`` and prints it, beside the table of each
stage against its margin and the check of every endpoint that fails at the end.

Rederive the margins after every full run whose layer table, clock tree or repair
steps changed, and for a new block after its first routed run: run
``make figures-margins LEVEL=...`` on its databases, read
``margin_derivation.csv``, and bring ``margins.csv`` to its figures. Bring
``port_register_latency`` to the same run's tree at the same time.

Known limits
------------

* The route check (``flow/scripts/route_check.tcl``) runs the router's checker
  once per window of 40 um that holds router markers, about 7.6 s each at the
  bank whatever the window's size. Markers spread over the whole block still
  cost a check each.
* The slew pass's line for a net whose driver's own edge is slow gives that
  edge as read after the buffer went in, so it names the improved edge, not the
  one that chose the repair.

* The layer RC table meets the median limit but not the 95th percentile, for the
  reason given above, and M6 differs between the levels by more than the median
  limit.
* The placement stage times with ideal clocks. At the top the tree's skew then
  changes the worst paths by up to 535 ps after placement, which is a problem of
  the top's tree, not of a margin. At the bank the tree clocks the gated registers
  later than the ungated ones at SS, and its near-critical paths lose a median of
  90 ps to that from placement to the end, the clock-gate enables 165 ps. No margin
  covers it, so the margin check passes at the bank only while no endpoint fails
  after extraction.
* The placement's hold estimate is one latency for each clock. Registers that the
  tree clocks later than it get their last hold cell at the tree stage, and that
  cell sets most of the bank's placement margin.
* The clock tree feeds a long leaf's parts from the leaf's own input net, so
  that net runs to every part of a fence row, and the rows' parts lie on both
  sides of way 3's result memory. On detailed routes such nets took 212 to
  370 um of wire for loads that span 40 to 70 um, and their loads' edges
  reached 543 ps (run R19; bank sign-off S12). The routed ECO's clock and slew
  passes now give such a net's loads a small balanced tree of BUFx12f
  buffers, up to three stages deep, which adds those stages to the row's clock
  (*Run records*, fourteenth pass). A net whose loads lie close together but
  whose route detours is named in the log and not split. The tree stage itself
  still builds the long nets; the bank's floorplan now keeps the placer's logic
  out of the memory pairs' channels, and on the trial route of that floorplan
  (B17x) and on the bank of that floorplan through `make` (F11) no such net was
  slow.
* The routed ECO repairs on one extraction per pass (per round in the slew
  pass): cells that a pass adds have no extracted wires until the next pass
  reads them, so each pass's own repairs are judged only by the pass after it,
  and the slew pass's last round by sign-off. Each pass makes placement
  estimates of every net before it reads the extraction, so that a net that a
  repair makes or changes is timed on its estimated wire. Without them the
  resizer timed such nets on wire-load models (``EST-0027``), and at the top a
  hold cell on 26 fF of wire took 357 ps once routed (*Run records*, tenth
  pass).
* At the top, the tree stage balances the columns on placement estimates, and
  the global-route stage balances them again on the global routes, since a
  column's delay line can detour around crowded M6 in the strip. The register
  groups inside a column are levelled only on placement estimates: levelled
  again on the global routes they spread further (*Run records*, tenth pass).
  On the extracted wires the columns part again, by up to 40 ps at a column's
  strip head, because the layer RC table times the delay lines' M6 wires in
  the strip 2 to 6 ps a stage faster than the extraction reads them; the
  ECO's timing pass therefore balances them once more (*Run records*, eleventh
  pass). Its changes are timed on placement estimates of the changed nets, and
  only the next pass reads them extracted. The tree and global-route stages
  bring every column to one level and set fine stages beside each chain's
  start. On TR15's extracted wires the columns stood 56.8 ps apart again, and
  the ECO's balance, which aims at the same level but changes only the strip
  and bank stages, brought them within 6.6 ps and the banks within 5.9 ps at
  SS (*Run records*, thirteenth pass).
* The global router's cells do not line up with the banks' edges, and a bank's
  edge pins lie in cells of which only 0.09 to 0.53 um is outside the bank.
  The global-route stage widens those pins' guides into the next cell outward;
  the detailed router still needed most of its iterations to clear the markers
  at bank 5's east edge (0.108 um outside) in TR12 (*Run records*, eleventh
  pass).
* The routed ECO locks the placed cells while the legalizer places its new ones.
  Setup repair may size a locked cell up to a wider one, since
  ``-match_cell_footprint`` does not keep the width in this kit; a cell whose type
  changed other than in its threshold voltage is therefore unlocked before the
  legalizer runs, and its nets are routed again like those of a new cell.
* The route stage's check of the router's markers looks only at the places of
  the router's own markers. A bare check of the whole die with the router's
  checker reported 272 markers on TR7's database that the router had not, 236 of
  them within 0.6 um of lines 23.94 um apart in each direction, which is the
  pattern of markers at the checker's tile edges; so the whole die is not checked
  afresh in the route stage, and sign-off's routing check judges it.
* The detailed router does not refresh its list of markers for the nets that
  it routes again: after the route stage rerouted the five nets of TR9x's six
  standing markers, the router listed the same six at the same boxes, and none
  stood in the written database. The stage's own count therefore rests on the
  check of the written database, not on the router's.
* A change to a shared stage script or to a file of ``flow/tech/`` reruns both
  levels from the stage that reads it.
* Runs on the same inputs and thread count repeat on one machine, but not always
  across machines: on two machines the tree stage differed from an earlier one by
  one cell's threshold voltage, on the same placement figures, and the results
  parted from there (*Run records*, seventh pass).
