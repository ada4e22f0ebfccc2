Hand-off set
============

``make handoff`` writes the hand-off set of both levels into ``build/handoff/`` and checks it, and ``make handoff-selftest`` shows the check refusing broken copies (doc/integration.rst lists the files). This run made the set from the build of run clean-build, in the same folder, with the hand-off scripts of the commit after 80ce50c. The top's new views took about a minute a corner (``views_SS 60.0 s``, ``views_TT 52.6 s``, ``views_FF 59.5 s``), and the four constraint sessions about a minute each.

The first try of the check refused the set::

    rampion Liberty SS: pin VDD is not a port of the netlist
    rampion Liberty SS: pin VSS is not a port of the netlist
    ...
    rampion_slice_func.sdc: no clock clk
    rampion_slice_shift.sdc: no clock clk

Both were faults of the check. write_timing_model lists the supplies as input pins of the model without arcs, so the check now leaves out the pins that the abstract marks USE POWER or GROUND. The slice's clock is named core_clk on its port clk, so the check now looks for a clock on each clock port.

Two faults of the set were found and fixed before the check passed:

* The abstract of the top, from write_abstract_lef -bloat_occupied_layers, obstructed all 20 layers over the outline's whole bounding box (``RECT 0 0 721.872 548.64``), notch included, where the chip places the host link controller. The views step now draws each of those obstructions as the outline's polygon, and the check refuses an obstruction that reaches outside the outline. OpenROAD reads the abstract back as 40 rectangles, the first (0, 0) to (721.872, 123.04) on LVTN.
* write_sdc named each derated library cell by the library of its session (``get_lib_cells {rampion_slice_SS/rampion_slice}``), which matches nothing when the FF or TT views are read. The constraint step now leaves the library open, as the project's own constraints do (5 names in each of the top's files, 2 in each of the slice's).

Then::

    HANDOFF PASS: 20 files in build/handoff
    pass  selftest baseline: the set as written passes
    pass  selftest top_lef_port: refused with 'rampion LEF: port scan_en of the netlist is missing'
    pass  selftest slice_pin_direction: refused with 'rampion_slice Liberty FF: snp_valid is output, the netlist's is input'
    pass  selftest missing_file: refused with 'rampion_TT.lib: missing'
    pass  selftest spef_design: refused with 'rampion_slice.spef: design is rampion'
    pass  selftest obstruction_over_notch: refused with 'rampion LEF: an obstruction reaches (721.872, 548.64), outside the outline'

The top's model has 1,170 arcs at SS: 441 setup and 437 hold checks, 286 clock-to-output arcs and the clock tree paths of the three clocks. An input at the core_clk port registers reads as the clock's insertion, for example lreq_valid with a setup of -209.8 ps and a hold of 357.0 ps (rising data) against core_clk at SS.

Not checked: whether a chip's timing with the top's models agrees with flat timing of both netlists. The check compares ports, directions and the presence of arcs, not their values. The slice's views are the ones that the top's own flow and sign-off read, and sign-off's macros group compares them with the slice's layout at the top.
