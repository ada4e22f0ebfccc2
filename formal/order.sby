[tasks]
survivor
bad

[options]
survivor: mode prove
survivor: depth 4
bad: mode bmc
bad: depth 12
timeout 150

[engines]
smtbmc yices

[script]
survivor: read_slang rampion_pkg.sv rampion_slice_queue.sv rampion_slice_order.sv order_mutant.sv order_equivalence.sv --top order_equivalence
bad: read_slang rampion_pkg.sv rampion_slice_queue.sv rampion_slice_order.sv order_mutant.sv order_equivalence.sv --top order_equivalence -G LEMMAS=0
prep -top order_equivalence

[files]
../rtl/rampion_pkg.sv
../rtl/slice/rampion_slice_queue.sv
../rtl/slice/rampion_slice_order.sv
order_equivalence.sv
survivor: order_mutant.sv ../build/formal/rtl/order_survivor.sv
bad: order_mutant.sv ../build/formal/rtl/order_bad.sv
