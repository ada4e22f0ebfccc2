Build from a clean checkout
===========================

The requirements count the design as signed off once ``make signoff``, run from a clean checkout with an empty ``build/``, gives SIGNOFF PASS at every level and the project's own scripts pass. This run is that build for the flow of b03ffb2: a fresh clone, ``build/`` linked to an empty folder, and ``make -j2 signoff``, so that the slice's sign-off ran beside the top's flow. The flow pins 8 threads. Later commits change no input of a flow stage (the survivor proofs, the documents and CI), so the stages below stand for them too.

Every stage that has finished was compared with the database of the signed-off layout, ``build/rampion_slice`` for the slice (layout of 07aa640) and ``rampion_z`` for the top (3635503, the database that the second ECO pass of ``rampion_z2`` started from).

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
========================= ======== ========================================================

The first ECO pass reads this extraction as it read ``rampion_z``'s (``reports/eco_in_summary.txt``)::

    setup_wns_ss_ps -33.2
    hold_wns_ss_ps -1.7
    hold_wns_ff_ps -3.6
    slew_over_310_ss 4

The first ECO pass's time up to its global route is read from file times, since the stage times itself only as a whole.

The GDS was compared record by record with the date fields of the library and of its 183 structures left out, since the stream writer stamps each with the time of writing.

Sign-off's whole run on the slice of this build (``signoff run signoff/rampion_slice.toml``, from ``make signoff-slice``, not recorded) says SIGNOFF PASS with 27 checks, as the recorded run on 07aa640 did. Its lock group, which compares the limits files with their locked copies, was not applicable in the clone, since no locked copies stand beside it.

Not run yet: the rest of the top's stages (the second ECO pass, which was running, the final database and the GDS), sign-off's whole run on the top and the project's own scripts. The build stopped there when this record was written, and ``make signoff`` in the same clone goes on from the first stage whose output is missing.
