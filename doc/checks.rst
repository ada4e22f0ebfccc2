Rampion-SRA checks across the levels
====================================

The sign-off command times each level on its own, with the slice as a Liberty view at the top, and it measures neither the clock tree across the levels nor the SLVT share of the whole design. Three scripts of the project cover those targets of the plan (Clocks, Floorplan and Budgets), and a fourth holds the top's derate of the slice's timing views to the routed slice. A fifth checks the hand-off set (Hand-off check, below). Each reads the routed results of both levels, writes its figures to ``build/checks/``, and exits with a non-zero status when a target is missed or when an input cannot be read or is incomplete. Every figure is printed even when the check fails.

====================== ================================= ============================
make target            script                            output in ``build/checks/``
====================== ================================= ============================
``flat-timing``        ``scripts/flat_timing.tcl`` (sta) ``flat_timing.csv``, ``flat_timing/flat_MODE_CORNER.rpt`` and ``.paths``
``clock-table``        ``scripts/clock_table.tcl`` (sta) ``clock_table.txt``, ``clock_table.csv``
``cell-share``         ``scripts/cell_share.py``         ``cell_share.txt``
``view-share``         ``scripts/view_early_ratio.tcl``  ``view_share/view_share_CORNER.csv``
``checks-selftest``    all four, on bad inputs           ``selftest/``
====================== ================================= ============================

Inputs
------

============================ ======================================= ====================================
make variable                default                                 read by
============================ ======================================= ====================================
``CHECKS_TOP_NETLIST``       ``build/rampion/final.v``               flat timing, clock table
``CHECKS_SLICE_NETLIST``     ``build/rampion_slice/final.v``         flat timing, clock table
``CHECKS_TOP_SPEF``          ``build/rampion/final_%.spef``          flat timing, clock table
``CHECKS_SLICE_SPEF``        ``build/rampion_slice/final_%.spef``    flat timing, clock table
``CHECKS_TOP_DB``            ``build/rampion/final.odb``             cell share
``CHECKS_SLICE_DB``          ``build/rampion_slice/final.odb``       cell share
``CHECKS_THREADS``           4                                       sta sessions
============================ ======================================= ====================================

The ``%`` in a SPEF name stands for the corner (SS or FF). Standard cells and memories are read from the kit settings of the flow, at the corner of the session. The constraints are the top's own, ``constraints/rampion_func.sdc`` and ``constraints/rampion_shift.sdc``, read unchanged.

Flat timing
-----------

Both netlists are read into one sta session and linked at ``rampion``, so the eight instances ``u_slice0`` to ``u_slice7`` are timed through their own cells rather than through the slice's Liberty view. The top's SPEF is read for the top, and the slice's SPEF once for each instance with ``read_spef -path u_sliceN``. The mode's constraints are then read with ``clock_tree_built`` set, so the port budgets count from the mean arrival at the registers, and every clock is propagated. Note that the mean is then taken over every register of the flat design, the slices' included, where the top's own sign-off run takes it over the top's registers alone. One session is run for each mode (func, shift) and corner (SS, FF), four in all, and each session reports setup and hold.

For every session the table gives, for setup and for hold, the worst slack, the total negative slack and the number of violating endpoints of all checks (setup or hold, clock gating, recovery and removal). The paths that cross a slice's ports are then searched in each direction (into a slice, and out of one), and the table gives their worst slack and the violating endpoints among the 20 worst in each path group. The crossing endpoints and the worst crossing path of each direction, in full with its clock paths expanded, go to ``flat_MODE_CORNER.paths``, and the report lists the ten worst endpoints of each check overall.

A session fails when:

* any slack is negative, setup or hold, at either corner and in either mode,
* no path is timed, or no path crosses a slice boundary,
* a netlist, SPEF or constraint file is missing or empty, a module other than a tap, fill or decap cell (which have no Liberty view in the kit) is left as a black box, fewer or more than eight slice instances are found, or an instance holds no cells,
* reading the SPEF or the constraints gives a warning,
* a driver that has loads is not annotated, or is annotated only in part. Drivers without loads (unused input bits, clock-tree dummy loads, unread memory outputs) are counted in the log and pass.

Note that OpenSTA joins the parasitics of the two levels only where the net names in the SPEF and in the netlist agree. A net that the router names differently from the netlist (for example a port net with a suffix) is reported as partly annotated, and the session fails until the two are written from the same database.

Clock table
-----------

The clock table uses the same loading steps in the func mode, one session for each corner. Every register and memory clock pin (from ``all_registers -clock_pins``) is a sink. Its region is found from the regional gate (ICG) on its clock path:

=================== ======================================================
region              sinks
=================== ======================================================
trunk               clock pins of the nine regional gates
hub                 core_clk sinks behind no gate (the free register tree)
buffer              core_clk sinks behind ``u_clock.u_buffer_gate``
slice0 to slice7    core_clk sinks behind the gate of slice N, all inside ``u_sliceN``
core_clk            all core_clk sinks, every region above except the trunk
core_clk_ports      core_clk registers that take a budgeted input port or drive a budgeted output port
link_clk, apb_clk   all sinks of the clock
link_clk_ports      link_clk registers on port paths
apb_clk_ports       apb_clk registers on port paths
=================== ======================================================

Budgeted ports are ``hsnp_*``, ``hrsp_*``, ``lreq_*``, ``lsnp_*``, ``lwb_*`` and ``apb_p*``. The scan and reset ports have no port budget and are left out. For each region the table gives the number of sinks, the earliest and latest late (rising) arrival, the mean of the late arrivals, the skew, the largest distance of a late arrival from the mean, the earliest early arrival, the skew with no credit for a shared path (latest late less earliest early), the credit, and the shared pin. Each region is measured twice, first with the constraints' 5% derate (``ocv``) and then with the cell and net derates set to 1.0 (``none``).

A sink's insertion is its late arrival. The kit's Liberty gives each input pin a capacitance range (a buffer's A pin: 0.87 to 1.16 fF at rise) and early analysis takes its low end, so a sink's early arrival lies about 6% under its late one even with no derate: on the routed top of 3655fae the hub's earliest register arrives at 487.0 ps early and 518.6 ps late. The skew is the latest late arrival less the earliest early arrival less the credit, which is the late less the early arrival at the shared pin, the deepest pin on the clock path of every sink of the region. That part of the difference lies on a path that every pair of the region's sinks shares, and static timing takes it back between any two of them as clock reconvergence pessimism; any two sinks share at least the path to the shared pin, so no two sinks of the region have a larger skew than the table gives. Until the commit after d3b610a the table judged the window on early arrivals at its low end and the skew with no credit; both figures stay in the table as the earliest early arrival and the uncredited skew.

=================================================== ======================= ====================
target                                              measured at             limit
=================================================== ======================= ====================
every core_clk sink                                 SS, no derate           515 to 560 ps
skew inside one slice                               SS, no derate           45 ps
core_clk port registers, distance from their mean   SS, no derate           30 ps
link_clk insertion                                  SS, no derate           350 ps
latest core_clk arrival                             SS and FF, 5% derate    595 ps
core_clk skew over all sinks                        SS and FF, 5% derate    100 ps
skew inside one slice                               SS and FF, 5% derate    80 ps
=================================================== ======================= ====================

A session also fails when a region's sinks share no clock pin or the shared pin has no arrival, when a sink has no clock or more than one, when a sink sits behind a gate other than its own region's, when fewer or more than nine regional gates are found, and when any region or any clock's port registers are empty. The link_clk and apb_clk port registers and the trunk are reported without a limit.

SLVT share and top utilization
------------------------------

``cell_share.py`` runs in OpenROAD's Python and reads each level's database (a DEF is also accepted, with its LEFs after ``--lef``). Standard cells are counted without taps, fill, decaps and antenna cells, and a cell is SLVT when its master name ends in ``_ASAP7_75t_SL``. The share is given for the slice, for the top's own cells, and for the whole design, which counts the top once and the slice once for each instance of ``rampion_slice`` in the top. It fails when any of the three shares is above 28%, when the top does not hold exactly eight slices, or when a level has no standard cells or an unplaced instance. The share with taps and fill counted is printed beside it.

The top's utilization is the area of its slice instances, memories and standard cells (fill excluded) over the area of the die outline, which is read as a polygon from the database. No limit is set for it here.

``view_early_ratio.tcl`` runs in OpenROAD on the routed slice alone, one corner a session (SS and FF), in the session that writes the slice's timing views (``flow/view_session.tcl``: its parasitics, its func SDC without the input driver, propagated clocks). For every output it writes the earliest and latest arrival and their ratio. The views carry one arc for each output, taken from its latest path, and the top's constraints give those arcs an early derate (``slice_view_early_derate``, read by the make target from ``constraints/rampion.tcl``); the script fails when that derate exceeds the lowest ratio at the corner, or when an output has no path.

Self-test
---------

``make checks-selftest`` writes small bad inputs into ``build/checks/selftest/`` and passes only if each script refuses them with the expected message.

====================== ======================================================== ======================================
case                   input                                                    expected failure
====================== ======================================================== ======================================
flat_black_box         a top that instantiates ``rampion_slice``, and a slice   ``link: no netlist for rampion_slice``
                       netlist whose module has another name
clock_missing_netlist  a slice netlist that does not exist                      ``slice_netlist: cannot read``
cell_share_slvt        a DEF of one SLVT and one RVT inverter, as both levels   ``SLVT share 50.0%``
view_share_high        the routed slice at FF with an early derate of 0.99      ``exceeds the lowest early share``
====================== ======================================================== ======================================

Hand-off check
--------------

``check_handoff.py`` reads the hand-off set that ``make handoff`` writes into ``build/handoff/`` (doc/integration.rst) and fails when a file is missing or empty or when the set disagrees with itself. For each level it compares the ports of the netlist's module with the abstract's signal pins and with the pins of each corner's timing model, names and directions both, leaving out the supplies that the abstract marks USE POWER or GROUND. Each model must hold setup and hold checks and arcs to outputs. The GDS must hold the level's structure (the top's also the slice's), the SPEF must name the level, and each mode's constraints must create a clock on every clock port, set input and output delays, and name no library cell by one corner's library. Every obstruction in the top's abstract must lie inside the die outline, read from the top's final DEF, which is judged at each obstruction's corners and the middles of its edges. It writes ``MANIFEST.txt`` with the sha256 and size of every file. ``make handoff-selftest`` runs it on the set as written and then on copies held in memory with the top's ``scan_en`` pin taken out of its abstract, the slice's ``snp_valid`` turned into an output in the FF model, the TT model of the top missing, the slice's SPEF replaced by the top's, and an obstruction of the top's abstract widened to the outline's bounding box. It passes only when the first passes and each copy is refused. The check does not compare the models' arc values with flat timing.

Present figures
---------------

On the build from a clean checkout (run clean-build), whose layouts are those of 07aa640 for the slice and ``rampion_z2`` for the top byte for byte, every check passes, each with its run on a bad input:

=============== ==================================================================================
check           result
=============== ==================================================================================
flat timing     func: setup +2.9 ps at SS, hold +14.4 ps at SS and +5.1 ps at FF; shift passes at
                SS and FF, hold +15.3 and +5.1 ps
clock table     core_clk 528.0 to 555.6 ps late at SS without derate, 31.3 ps inside each slice,
                port registers 7.6 ps from their mean, derated skew over all core_clk sinks 95.7 ps
                at SS and 97.1 ps at FF, link_clk at most 163.3 ps
SLVT share      slice 12.7%, top 9.0%, whole design 12.1%; the top uses 73.2% of the L's 153,224 um2
view share      lowest early share 0.8241 at SS and 0.8558 at FF, over the views' derate of 0.82
hand-off        20 files, pass, and each of the five broken copies refused (run handoff)
=============== ==================================================================================
