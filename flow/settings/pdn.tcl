# rails on M1 and M2 in every row
set rail_width 0.018
set rail_pitch 0.54

# slice: vertical straps on M5 carry both nets, and are the block pins the top lands on
set slice_strap_layer M5
set slice_strap_width 0.12
set slice_strap_spacing 0.072
set slice_strap_pitch 5.4
set slice_strap_offset 1.0

# top: cell straps on M5, a mesh of M6 and M7 over everything that lands on the slices' M5 pins,
# and M8 and M9 for the supply itself; each strap is layer width pitch offset
set top_straps {
  M5 0.12 10.8 2.0
  M6 0.288 10.8 3.0
  M7 0.544 21.6 5.0
  M8 1.6 43.2 10.0
  M9 1.6 43.2 10.0
}
set top_strap_spacing {M5 0.072 M6 0.096 M7 0.096 M8 0.4 M9 0.4}
set memory_strap_pitch 3.6
set memory_strap_offset 1.0

# via arrays spaced to the deck: V6 cuts 45 nm apart, V8 as gds/wires wants
set top_cut_pitch {M6 {0.34 0.08} M8 0.114}
