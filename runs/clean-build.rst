Build from a clean checkout
===========================

The requirements count the design as signed off once ``make signoff``, run from a clean checkout with an empty ``build/``, gives SIGNOFF PASS at every level and the project's own scripts pass. This run is that build: a fresh clone of b03ffb2, ``build/`` linked to an empty folder, and ``make -j2 signoff``, so that the slice's sign-off ran beside the top's flow. The flow pins 8 threads.

The build ran in two invocations of ``make -j2 signoff`` into the same folder, since the first was stopped by the end of a session during the top's second ECO pass. Before the second, the clone was moved to 941518b. The commits between change no input of a flow stage (the survivor proofs, the documents and CI), and the stages are keyed on their inputs' content, so the second invocation went on from the second ECO pass, whose output was missing, and ran no flow stage again before it. It did run the slice's sign-off, the slice's scan flush and the bad-input runs of the timing and share scripts again, since those targets have no output file of their own. The second invocation ended with exit status 0.

Every stage was compared with the database of the signed-off layout, ``build/rampion_slice`` for the slice (layout of 07aa640) and ``rampion_z`` for the top up to the first ECO pass (3635503, the database that the second ECO pass of ``rampion_z2`` started from), ``rampion_z2`` after it.

========================= ======== ========================================================
stage                     time (s) against the signed-off layout
========================= ======== ========================================================
slice synthesis           97       same netlist, byte for byte
slice floorplan, grid     95       same databases
slice placement           370      same database
slice tree                94       same database
slice global route        356      same database
slice detailed route      2,962    same database
slice final, extraction   91       same database and netlist; the SPEF differs only in its date line
slice GDS                          same records apart from the library's and structures' dates
slice views (SS, TT, FF)  94       same abstract and Liberty views
top synthesis             58       same netlist
top floorplan, grid       261      same databases
top placement             1,455    same database
top tree                  844      same database
top global route          4,295    same database
top detailed route        6,041    same database, no violation after 32 rounds
top extraction            62       same SPEF apart from its date line
ECO pass 1, to its GRT    600      same database (``5_3_eco_grt.odb``), 72 cells added or resized, 214 nets to route
ECO pass 1, whole         3,702    same database, no violation after its reroute; SPEF the same apart from its date line
ECO pass 2                3,164    same database as ``rampion_z2``'s (and the same at its global route), no violation; SPEF the same apart from its date line
top final, GDS            161      same database, netlist and DEF as ``rampion_z2``'s; SPEF the same apart from its date line; GDS the same records apart from the 266 date fields
========================= ======== ========================================================

The first ECO pass reads this extraction as it read ``rampion_z``'s (``reports/eco_in_summary.txt``)::

    setup_wns_ss_ps -33.2
    hold_wns_ss_ps -1.7
    hold_wns_ff_ps -3.6
    slew_over_310_ss 4

The first ECO pass's time up to its global route is read from file times, since the stage times itself only as a whole.

The GDS was compared record by record with the date fields of the library and of its 183 structures left out, since the stream writer stamps each with the time of writing.

After the second ECO pass the stage's own report (``reports/eco2_out_summary.txt``) reads as ``rampion_z2``'s did::

    setup_wns_ss_ps 2.9
    hold_wns_ss_ps 16.8
    hold_wns_ff_ps 5.1
    slew_over_310_ss 0

Sign-off's whole run on the slice of this build (``signoff run signoff/rampion_slice.toml``, from ``make signoff-slice``, not recorded) says SIGNOFF PASS with 27 checks, as the recorded run on 07aa640 did. It ran in both invocations, with the same result. Its lock group was not applicable either time, since no locked copies of the limits stood beside the clone. They were put there before the top's run, and ``signoff lock`` in the clone then passed for both limits files.

Sign-off's whole run on the top of this build (``signoff run signoff/rampion.toml``, from ``make signoff-top``, not recorded, 4,010 s to its last group) says SIGNOFF PASS with 30 checks; frozen, antenna, rebuilt and faults are not applicable. Its lock group passes (2 of 2), as in the recorded run on ``rampion_z2`` (29 checks), and so does its record group (21 of 21), which compares the run's figures with those recorded in ``runs/signoff.csv`` and is not applicable in a run that records them. Every figure equals that recorded run's: setup +2.885 ps, hold +5.116 ps, 24,424 synthesized cells, 27,264 timed endpoints, 248.6 mW and 850,904 um of wire. The ir group reads VDD 1.40% at clock_trim_u_slice4_1 and VSS 1.56% at clock_trim_u_slice5_0, and drc passes on the same 803 of the die's 4,015 windows.

The project's own scripts then ran in the same invocation, on the build's final netlists, each beside its run on a bad input:

============================== =========================================================================
script                         result
============================== =========================================================================
flat timing                    pass in func and shift at SS and FF; the four tables are byte for byte those of ``rampion_z2`` (setup +2.9 ps at SS, hold +14.4 ps at SS and +5.1 ps at FF in func)
clock table                    pass at SS and FF; the table is byte for byte ``rampion_z2``'s (read here from sign-off's parasitics, there from the flow's extraction)
cell share                     pass; the report is byte for byte ``rampion_z2``'s (12.1% SLVT over the top and its eight slices, 73.2% of the L)
view share                     pass; lowest early share 0.8241 at SS and 0.8558 at FF, over the views' derate of 0.82
scan flush                     pass; the slice's 4 chains in 1,294 shift cycles, the top's 35 chains in 5,165, at 10 ns
four-state run                 pass; 1,812 samples known over 373 core, 331 link and 33 apb edges
bad inputs                     each script refused its broken input (a broken chain, a cut reset, a missing netlist, a black box, a high share)
============================== =========================================================================

So the build from a clean checkout gives SIGNOFF PASS at both levels and passes every own script, and its layouts are the signed-off ones byte for byte, apart from the dates that the GDS and SPEF writers stamp.
