set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set root $::env(FLOW_ROOT)
source $root/flow/settings/kit.tcl
set_thread_count 8

# views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level eq "rampion"} {
  read_lef $::env(FLOW_SLICE_LEF)
}

# kit quirks: arcs from output pins, flavours whose corners differ in arcs, one macro view at every corner
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# setup at the slow corner, hold at the fast one; a view is written with its own corner alone
set corners {SS FF}
if {[info exists ::env(FLOW_CORNER)]} {
  set corners $::env(FLOW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [kit_cell_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
  if {$level eq "rampion"} {
    read_liberty -corner $corner $::env(FLOW_SLICE_LIB_$corner)
  }
}

# the functional constraints hold the test controls constant, which would keep repair off their nets
# and leave the shift paths without hold repair, so the flow times them free; sign-off holds them
# in each mode. a slice's timing view gives its inputs no slew limit, so a long scan_in net into a slice
# reached 2.0 ns at SS on a placed top; the design limit holds them to the kit's 320 ps
proc flow_constraints {} {
  global level
  unset_case_analysis [get_ports -quiet {scan_en test_mode}]
  if {$level eq "rampion"} {
    set_max_transition 320 [current_design]
  }
}
