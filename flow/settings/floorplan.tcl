# routing tracks of the kit: layer, x offset, x pitch, y offset, y pitch
set track_grid {
  M1 {0.009 0.036 0.009 0.036}
  M3 {0.009 0.036 0.009 0.036}
  M4 {0.009 0.036 0.012 0.048}
  M5 {0.012 0.048 0.012 0.048}
  M6 {0.012 0.048 0.016 0.064}
  M7 {0.016 0.064 0.016 0.064}
  M8 {0.116 0.080 0.116 0.080}
  M9 {0.116 0.080 0.116 0.080}
}
# M2 follows the cell's seven inner tracks in every row
set m2_track_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}

# slice: the height holds a bank and the pin field above it, the width comes from the netlist
set slice_height 95.04
set slice_utilization 0.53
set slice_halo 3.0
set slice_pin_layer M5
set slice_pin_tracks 4
set slice_pin_start 2.0

# top: the legs are a slice plus the trunk strip, slices stand in channels
set top_channel 10.0
# the long leg's strip carries the buses of four slices on M2, M4 and M6; at 15 um the first pass
# filled M4 and M6 there to the raw track count, and most of the top's router violations lay in it.
# at 25 um the top of the current netlist overflowed there by one track in each column of M5 straps
set top_strip_long 28.0
set top_strip_short 20.0
set top_margin 5.0
set top_hub_halo 2.0
set top_rams_per_row 4
set top_ram_gap 6.0
set top_regfile_gap 4.0
# the short strip's buses enter the hub between the register files and the hub's right edge; with
# 8 um there the first global route overflowed M3 to M7 at the mouth (runs/top-closure)
set top_regfile_room 16.0
set top_pin_tracks 4

# tap spacing, well inside the kit's 30 um rule
set tap_distance 25

# the gate cluster: from this far inside the hub to this far into the long leg's strip, and this far down
set top_gate_root_inset 6.0
set top_gate_root_width 12.0
set top_gate_root_height 14.0
