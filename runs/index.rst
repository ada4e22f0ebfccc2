Runs
====

Each row is one run of the flow. Slack is in ps at SS with 5% OCV, scan flops and the constraints' uncertainties, on ideal clocks before the clock tree, and hold is at FF before the clock tree and hold repair. Overflow is the global router's after placement, or at the global-route stage for runs that reach it. DRC is the detailed router's violation count where the run reached detailed routing. Area is the level's core area, over the L at the top. A run marked uncommitted was made from a work tree between the commits around it, as its record says.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - cells
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - slice-synth-d16
     - slice
     - uncommitted
     - synthesis
     - 31,103
     -
     -
     -
     -
     -
     - 6,940 (cells and macros)
     - `slice-size`_
   * - slice-place-d16
     - slice
     - uncommitted
     - detailed placement
     - 34,947
     - -85.8
     - -3,472.7
     - -10.0
     -
     -
     - 13,880
     - `slice-size`_
   * - slice-place-d8-a
     - slice
     - uncommitted
     - detailed placement
     -
     - -1.4
     - -2.7
     - -10.0
     -
     -
     - 12,574
     - `slice-timing`_
   * - slice-place-d8-b
     - slice
     - uncommitted
     - detailed placement
     -
     - -43.8
     - -1,280
     -
     -
     -
     -
     - `slice-timing`_
   * - slice-place-d8-c
     - slice
     - b223b08
     - detailed placement
     - 26,081
     - +29.8
     - 0.0
     - -10.0
     - 0
     -
     - 12,411
     - `slice-timing`_
   * - slice-place
     - slice
     - 6c0e3ef
     - detailed placement
     - 26,171
     - +3.7
     - 0.0
     - -10.0
     - 0
     -
     - 12,411
     - `slice-timing`_
   * - top-place-first
     - top
     - uncommitted
     - detailed placement
     - 37,027
     - -208.7
     - -3,321.7
     - -9.9
     - 0
     -
     - 142,153
     - `top-place-first`_
   * - top-place
     - top
     - 6c0e3ef
     - detailed placement
     - 37,160
     - -2.3
     - -3.5
     - -10.0
     - 0
     -
     - 140,471
     - `top-place`_
   * - slice-route
     - slice
     - 81170fc
     - detailed route, two iterations
     - 27,206
     - +0.3
     - 0.0
     - 0.0
     - 0
     - 9,469
     - 12,411
     - `slice-route`_
   * - top-clock
     - top
     - fed93ed, RTL of 5c894f2
     - detailed route, one iteration
     - 40,564
     - -121.0
     - -4,404.5
     - -4.6
     - 0
     - 21,511
     - 140,471
     - `top-clock`_
   * - top-clock-frozen
     - top
     - 1796507, RTL of 98ee463
     - clock tree
     -
     - -39.4
     - -674.0
     - -7.4
     -
     -
     - 140,471
     - `top-clock`_
   * - route-congestion
     - slice
     - c062fd4
     - global route
     -
     - -0.2
     - -0.2
     - 0.0
     - 0
     -
     - 12,410
     - `route-congestion`_
   * - slice-full-route
     - slice
     - c062fd4
     - detailed route, extracted
     -
     - -38.9
     - -319.2
     - -4.3
     - 0
     - 0
     - 12,410
     - `slice-full-route`_
   * - slice-full-route-margins
     - slice
     - 2002aad
     - detailed route, extracted
     - 27,660
     - -4.4
     - -4.4
     - 2.6
     - 0
     - 0
     - 12,410
     - `slice-full-route`_
   * - slice-signoff
     - slice
     - 07aa640
     - detailed route, extracted (sign-off)
     - 27,036
     - +20.3
     - 0
     - +11.2
     - 0
     - 0
     - 12,410
     - `slice-full-route`_
   * - top-first-routed
     - top
     - uncommitted (RTL 260a0af, flow of 07aa640)
     - detailed route, final
     - 186,963 (with fill)
     - -88.2
     - -2,496.3
     - -14.3
     - 0
     - 0
     - 150,338
     - `top-pipeline`_
   * - top-fixed-channels
     - top
     - uncommitted (RTL 74f5976, all channel registers fixed)
     - global route, stopped
     - 42,742
     - +0.1 (tree)
     - 0
     - -0.7
     - 47
     -
     - 150,338
     - `top-pipeline`_
   * - top-far-channels
     - top
     - 81afd86 (route_global.tcl of the next commit)
     - global route, stopped in hold repair
     - 42,734
     - +0.6 (tree)
     - 0
     - +1.7
     - 107
     -
     - 150,338
     - `top-pipeline`_
   * - top-leg-stage
     - top
     - 094eccc
     - clock tree
     - 43,639
     - -0.1 (tree)
     - -0.1
     - +0.7
     -
     -
     - 150,338
     - `top-pipeline`_
   * - top-first-routed-eco
     - top
     - uncommitted (first routed top, flow/eco.tcl of cfcf7de, two passes)
     - ECO on the routed database, final
     - 201 added
     - -88.1
     - -2,375.0
     - +2.7
     - 0
     - 0
     - 150,338
     - `top-eco`_
   * - top-new-grid
     - top
     - aec429c (RTL 094eccc)
     - global route
     - 48,055
     - -168.1
     - -26,459.5
     - -6.7
     - 305
     -
     - 150,338
     - `top-closure`_
   * - top-grid-r
     - top
     - f0e760b (RTL 094eccc)
     - first global route, stopped
     - 44,294 (tree)
     - +0.2 (tree)
     - 0.0 (tree)
     - +9.0 (tree)
     - 299
     -
     - 150,338
     - `top-closure`_
   * - top-strip-feed
     - top
     - 090e434 (RTL 094eccc)
     - detailed route, ECO, final (sign-off's figures)
     - 200,844 with fill
     - -3.5
     - -3.5
     - +4.9 (ECO's own)
     - 0
     - 0
     - 152,539
     - `top-closure`_
   * - top-strip-feed-eco
     - top
     - uncommitted (rampion_s of 090e434, flow/eco.tcl with repeaters and setup sizing)
     - ECO on the routed database, final
     - 12 added, 4 resized
     - +6.0
     - 0.0
     - +5.3
     -
     - 0
     - 152,539
     - `top-eco`_
   * - top-trunk-trim
     - top
     - 2dc9983 (RTL 094eccc, trunk of 9fcc3de on the placement of top-strip-feed)
     - detailed route, ECO, final, sign-off's whole run (recorded)
     - 201,262 with fill
     - -8.4
     - -8.4
     - +5.6 (sign-off's)
     - 0
     - 0
     - 152,539
     - `top-closure`_
   * - top-outer-rail
     - top
     - 6366ef8 (RTL 094eccc)
     - global route, stopped in hold repair
     - 44,847 (tree)
     - -3.8 (tree)
     - -3.8 (tree)
     - +7.1 (tree)
     - 28
     -
     - 152,539
     - `top-closure`_
   * - top-eco-skew
     - top
     - 8de376c (ECO stage on the routed database of top-trunk-trim)
     - ECO, final, sign-off's slack, electrical, routing, lvs, clocks (--only)
     - 201,265 with fill
     - +5.6
     - 0.0
     - +5.6 (sign-off's)
     - 0
     - 0
     - 152,539
     - `top-closure`_
   * - top-strap-columns
     - top
     - 3655fae (RTL 094eccc; grid of 6366ef8, gate root of 503ddf4, views' early derate of 6fa0a4f, ECO clock trim)
     - detailed route, ECO, final, sign-off's whole run (recorded)
     - 198,984 with fill
     - +5.1
     - 0.0
     - +5.3 (after the ECO stage)
     - 0
     - 0
     - 152,539
     - `top-closure`_

   * - top-slice-straps
     - top
     - d3b610a (grid with the slices' own M6 and M7, far clock leaves; ECO settings of the commit after b662599)
     - detailed route, ECO, final, sign-off's whole run (recorded)
     - 196,488 with fill
     - +10.4
     - 0.0
     - +7.0 (after the ECO stage)
     - 0
     - 0
     - 152,539
     - `top-closure`_
   * - top-root-feed
     - top
     - b662599 (twin M5 columns over the gate root; ECO settings of 1740186)
     - detailed route, ECO, final, sign-off's ir group alone (not recorded)
     - 201,312 with fill
     - +6.1
     - 0.0
     - +7.8 (after the ECO stage)
     - 0
     - 0
     - 152,539
     - `top-closure`_
   * - top-shared-stage
     - top
     - 3635503 (one trunk stage shared by every core_clk sink; placement of ``rampion_y``)
     - detailed route, ECO, final, sign-off's clocks group alone (not recorded)
     - 200,522 with fill
     - -0.5
     - -0.5
     - +5.1 (after the ECO stage)
     - 0
     - 0
     - 152,539
     - `top-closure`_
   * - top-second-eco
     - top
     - a4e9c24 (second ECO pass on the first-pass database of top-shared-stage)
     - ECO, final, GDS, sign-off's whole run (recorded, SIGNOFF PASS)
     - 200,522 with fill
     - +2.9
     - 0.0
     - +5.1 (sign-off's)
     - 0
     - 0
     - 152,539
     - `top-closure`_
   * - clean-slice
     - slice
     - b03ffb2 (``make -j2 signoff`` on a fresh clone, empty ``build/``)
     - GDS, views, sign-off's whole run (not recorded, SIGNOFF PASS)
     - 27,036
     - +20.3
     - 0
     - +11.2
     - 0
     - 0
     - 12,410
     - `clean-build`_
   * - clean-top
     - top
     - b03ffb2, then 941518b (the same build, resumed; no flow input changed)
     - ECO, final, GDS, sign-off's whole run (not recorded, SIGNOFF PASS), own scripts (pass); the databases of top-second-eco byte for byte
     - 200,522 with fill
     - +2.9
     - 0.0
     - +5.1 (sign-off's)
     - 0
     - 0
     - 152,539
     - `clean-build`_
   * - handoff
     - both
     - the commit after 80ce50c, on the clean-build folder
     - hand-off set (top views, constraints by mode), check and its runs on broken copies (pass)
     - 200,522 with fill
     - +2.9
     - 0.0
     - +5.1 (sign-off's)
     - 0
     - 0
     - 152,539
     - `handoff`_
   * - slice-rebuild
     - slice
     - 66bbf2b (the slice's inputs unchanged since 07aa640; empty ``build/``)
     - GDS, views, sign-off's whole run (not recorded, SIGNOFF PASS, 28 checks, its record group equal to the recorded run)
     - 27,036
     - +20.3
     - 0
     - +11.2
     - 0
     - 0
     - 12,410
     - `crossbar-hold`_
   * - top-line-hold
     - top
     - 9b66bda (crossbar hold on the snoop's line), detailed route at 47e5fb6 and a48e822
     - detailed route, stopped with 3 violations after 40 rounds and 7 after 17 rounds of its retry; a second route with a keep-out at the inside corner stopped at 336 after 14 rounds; with the M4 and M5 tracks beside the notch covered, 2 after 40 rounds, 5 after its retry and 7 after a mend of the corner's nets; no ECO, final or sign-off
     - 24,943 synthesized
     - +3.9
     - 0.0
     - -7.9
     - 0
     - 3
     - 152,539
     - `crossbar-hold`_
   * - top-notch-fresh
     - top
     - c4db574 (a fresh global route ahead of the detailed route, with the notch corner's gcells obstructed)
     - first ECO pass, stopped in its slew step; extraction of the route -148.0 ps setup at SS, -5.0 ps hold at FF, 50 pins over 310 ps
     - 24,943 synthesized
     - -148.0
     -
     - -5.0
     - 79
     - 0
     - 152,539
     - `crossbar-hold`_
   * - top-notch-window
     - top
     - 8183082 (the notch corner's cell-free window obstructed in the global-route stage)
     - detailed route, no violation after 7 rounds; extraction -51.7 ps setup at SS, -2.6 ps hold at FF, no pin over 310 ps; the first ECO pass stopped by the end of the session
     - 24,943 synthesized
     - -14.3
     - -154.7
     - -3.5
     - 0
     - 0
     - 152,539
     - `crossbar-hold`_
   * - top-notch-eco
     - top
     - the flow of fda1643 with the ECO's setup reach of 60 ps, committed with this row
     - first ECO pass, stopped three times in its second setup round on an OpenSTA assertion; clock trim -50.5 ps setup at SS, -1.1 ps hold at SS, +0.8 ps at FF; no final or sign-off
     - 24,943 synthesized
     - -50.5
     -
     - +0.8
     - 0
     - 0
     - 152,539
     - `crossbar-hold`_
   * - top-line-hold-final
     - top
     - f9c7720 (slack read at the pin in the ECO stage), from an empty ``build/``
     - both ECO passes (no violation after each reroute), final, GDS, sign-off's whole run (not recorded; fails slack, clocks and crossings), flat timing, clock table and cell share
     - 24,943 synthesized
     - -7.8
     - -36.0
     - +5.6
     - 0
     - 0
     - 152,539
     - `crossbar-hold`_
   * - top-place-launch
     - top
     - 0ef8c34 (scan stitch, tree and ECO launch step mended), from an empty ``build/``
     - both ECO passes (no violation after each reroute), final stage; no GDS or sign-off; -16.4 ps after the first pass
     - 24,943 synthesized
     - -17.1
     -
     - +1.8
     - 0
     - 0
     - 152,539
     - `crossbar-hold`_
   * - top-early-chain
     - top
     - c8fe4cc (the staging head-valid registers on a chain of their own at 522.5 ps), from an empty ``build/``
     - both ECO passes (no violation after each reroute), final, GDS, sign-off's whole run (not recorded; fails clocks on four early registers' clock slew at TT, record open); the clock table misses the derated skew, 101.5 ps at SS and 103.8 ps at FF
     - 24,922 synthesized
     - +5.8
     -
     - +5.0
     - 0
     - 0
     - 152,539
     - `crossbar-hold`_
   * - top-corner-balance
     - top
     - 893758d (early goal 527.0 ps, split far leaves, ECO corner balance, setup reach 80 ps), from the placement of c8fe4cc
     - both ECO passes (no violation after each reroute), final, GDS, hand-off set; sign-off's whole run (not recorded) passes 28 groups and fails levels (the slice's GDS streamed again) and record; every own script passes, derated skew 91.6 ps at SS and 90.0 ps at FF
     - 24,922 synthesized
     - +5.1
     - 0.0
     - +4.2
     - 0
     - 0
     - 152,539
     - `crossbar-hold`_

.. _slice-size: slice-size.rst
.. _slice-timing: slice-timing.rst
.. _top-place-first: top-place-first.rst
.. _top-place: top-place.rst
.. _slice-route: slice-route.rst
.. _top-clock: top-clock.rst
.. _route-congestion: route-congestion.rst
.. _slice-full-route: slice-full-route.rst
.. _clock-chains: clock-chains.rst
.. _top-pipeline: top-pipeline.rst
.. _top-power: top-power.rst
.. _top-eco: top-eco.rst
.. _top-closure: top-closure.rst
.. _clean-build: clean-build.rst
.. _handoff: handoff.rst
.. _crossbar-hold: crossbar-hold.rst
