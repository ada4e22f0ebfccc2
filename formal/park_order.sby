[tasks]
head survivor
mutant survivor
count survivor
distinct survivor
member_0 survivor
member_1 survivor
member_2 survivor
member_3 survivor
bad

[options]
survivor: mode prove
survivor: depth 1
bad: mode bmc
bad: depth 8
timeout 150

[engines]
count: smtbmc yices
~count: smtbmc z3

[script]
head: read_slang rampion_pkg.sv rampion_slice_park_order.sv rampion_slice_slots.sv park_order_mutant.sv park_order_equivalence.sv --top park_order_equivalence -G CHECK=1
mutant: read_slang rampion_pkg.sv rampion_slice_park_order.sv rampion_slice_slots.sv park_order_mutant.sv park_order_equivalence.sv --top park_order_equivalence -G CHECK=2
count: read_slang rampion_pkg.sv rampion_slice_park_order.sv rampion_slice_slots.sv park_order_mutant.sv park_order_equivalence.sv --top park_order_equivalence -G CHECK=3
distinct: read_slang rampion_pkg.sv rampion_slice_park_order.sv rampion_slice_slots.sv park_order_mutant.sv park_order_equivalence.sv --top park_order_equivalence -G CHECK=4
member_0: read_slang rampion_pkg.sv rampion_slice_park_order.sv rampion_slice_slots.sv park_order_mutant.sv park_order_equivalence.sv --top park_order_equivalence -G CHECK=5
member_1: read_slang rampion_pkg.sv rampion_slice_park_order.sv rampion_slice_slots.sv park_order_mutant.sv park_order_equivalence.sv --top park_order_equivalence -G CHECK=6
member_2: read_slang rampion_pkg.sv rampion_slice_park_order.sv rampion_slice_slots.sv park_order_mutant.sv park_order_equivalence.sv --top park_order_equivalence -G CHECK=7
member_3: read_slang rampion_pkg.sv rampion_slice_park_order.sv rampion_slice_slots.sv park_order_mutant.sv park_order_equivalence.sv --top park_order_equivalence -G CHECK=8
bad: read_slang rampion_pkg.sv rampion_slice_park_order.sv rampion_slice_slots.sv park_order_mutant.sv park_order_equivalence.sv --top park_order_equivalence -G LEMMAS=0
prep -top park_order_equivalence

[files]
../rtl/rampion_pkg.sv
../rtl/slice/rampion_slice_park_order.sv
../rtl/slice/rampion_slice_slots.sv
park_order_equivalence.sv
survivor: park_order_mutant.sv ../build/formal/rtl/park_order_survivor.sv
bad: park_order_mutant.sv ../build/formal/rtl/park_order_bad.sv
