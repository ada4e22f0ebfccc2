# clock margins
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
# apb_clk has no setup margin in the targets and takes link_clk's
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the kit's fakeram_256x64 view is characterised at one typical point and read unchanged at every
# corner, and fakeregfile_64x64 has only the project's own typical view, so both take the 10%
# derate of a typical-only instance
foreach memory {fakeram_256x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# the slice's timing views carry one arc for each output, written from the slice's late paths
# (clock, clock to output and pin buffer, derated late), so the top's early derate alone left
# hold at the slices' outputs about 30 ps better than flat timing found it (-2.0 ps flat against
# +32.5 ps by the views into one egress staging). in the routed slice the earliest arrival at each
# output is at least 0.824 of its latest at SS and 0.856 at FF (scripts/view_early_ratio.tcl, on
# the slice of 07aa640), so the views' arcs take that share as their early derate. flat timing links
# the slices' netlists, has no view to derate, and derates their cells as the top's own
set slice_view_early_derate 0.82
set slice_views [get_lib_cells -quiet */rampion_slice]
if {[llength $slice_views] > 0} {
    set_timing_derate -early -cell_delay $slice_view_early_derate $slice_views
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]
set apb_outside [at_mean_arrival apb_clk]

# host link
set link_inputs [get_ports {hsnp_valid hsnp_data* hrsp_ready}]
set link_outputs [get_ports {hsnp_credit hrsp_valid hrsp_data*}]
set_input_delay {*}$link_outside -max 350 $link_inputs
set_input_delay {*}$link_outside -min 0 $link_inputs
set_output_delay {*}$link_outside -max 350 $link_outputs
set_output_delay {*}$link_outside -min 0 $link_outputs

# device cache
set local_inputs [get_ports {lreq_valid lreq_data* lsnp_ready lwb_valid lwb_id* lwb_beat lwb_dirty lwb_data*}]
set local_outputs [get_ports {lreq_ready lsnp_valid lsnp_op* lsnp_id* lsnp_addr* lwb_ready}]
set_input_delay {*}$core_outside -max 400 $local_inputs
set_input_delay {*}$core_outside -min 0 $local_inputs
set_output_delay {*}$core_outside -max 400 $local_outputs
set_output_delay {*}$core_outside -min 0 $local_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
# chains 0 to 32 shift on core_clk, 33 on link_clk and 34 on apb_clk. the tester has 4 ns of the
# 10 ns shift cycle on each side
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain <= 32} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$link_outside -max 4000 [get_ports {scan_in[33]}]
set_input_delay {*}$link_outside -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$link_outside -max 4000 [get_ports {scan_out[33]}]
set_output_delay {*}$link_outside -min 0 [get_ports {scan_out[33]}]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[34]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[34]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[34]}]

# asynchronous resets
# each reset port meets only the first stage of its synchronizers, which take it as data, so no
# delay is unsafe. the minimum reset lengths count synchronizer cycles from the pins, though, so
# the wire is held to one period of the fastest clock that samples it
set_max_delay -ignore_clock_latency 888.8 -from [get_ports {rst_core_n rst_link_n}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_apb_n}]

# a zero input delay on the sampling clock gives the bound its start, without which the timer leaves
# the synchronizers' first stages unconstrained
set_input_delay 0 -clock core_clk [get_ports {rst_core_n rst_link_n}]
set_input_delay 0 -clock apb_clk [get_ports rst_apb_n]

# link_clk and core_clk
# these clocks meet only at the Gray pointers and message counts of the two FIFOs. each is bounded
# to the shorter period, so its bits reach the synchronizer within one cycle of either clock and
# the far side never samples two steps of it at once
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# apb_clk and core_clk
# these clocks meet at the four-phase handshake, whose address and read value are held while the
# request or acknowledgment is up, and at the configuration bits, which are copied only when two
# core_clk samples agree. one core_clk period lets the held bits settle well before the request
# or acknowledgment leaves its second synchronizer stage
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
