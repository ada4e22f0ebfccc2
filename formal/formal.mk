FORMAL_DIR := build/formal
FORMAL_RTL := $(FORMAL_DIR)/rtl
# sby reads the file lists of the .sby files relative to formal/
FORMAL_SBY := cd formal && TMPDIR=/tmp sby -f

# the parked-order proof runs once per lemma family, each family from all of them a cycle earlier
FORMAL_PARK_TASKS := head mutant count distinct member_0 member_1 member_2 member_3

.PHONY: formal formal-mutants formal-proofs formal-bad

# both survivor proofs, then a behaviour-changing mutant of each that must give a counterexample
formal: formal-proofs formal-bad
	@echo "formal: both proofs hold and both bad mutants were caught"

# each mutant is a renamed copy of its module, edited at one place
formal-mutants:
	mkdir -p $(FORMAL_RTL)
	python3 formal/mutate.py rtl/slice/rampion_slice_order.sv $(FORMAL_RTL)/order_survivor.sv \
	  --rename "module rampion_slice_order" "module rampion_slice_order_mutant" \
	  --replace "snoop_pop_stored & (snoop_next_stored | snoop_in_valid)" "snoop_pop_stored & (snoop_next_stored | 1'b1)"
	python3 formal/mutate.py rtl/slice/rampion_slice_order.sv $(FORMAL_RTL)/order_bad.sv \
	  --rename "module rampion_slice_order" "module rampion_slice_order_mutant" \
	  --replace "snoop_pop_stored & (snoop_next_stored | snoop_in_valid)" "1'b1 & (snoop_next_stored | snoop_in_valid)"
	python3 formal/mutate.py rtl/slice/rampion_slice_park_order.sv $(FORMAL_RTL)/park_order_survivor.sv \
	  --rename "module rampion_slice_park_order" "module rampion_slice_park_order_mutant" \
	  --replace "assign found[k] = valid[k] & (entry[k] == slot);" "assign found[k] = ((k == 13) ? 1'b1 : valid[k]) & (entry[k] == slot);"
	python3 formal/mutate.py rtl/slice/rampion_slice_park_order.sv $(FORMAL_RTL)/park_order_bad.sv \
	  --rename "module rampion_slice_park_order" "module rampion_slice_park_order_mutant" \
	  --replace "assign found[k] = valid[k] & (entry[k] == slot);" "assign found[k] = ((k == 1) ? 1'b0 : valid[k]) & (entry[k] == slot);"

formal-proofs: formal-mutants
	rm -rf $(FORMAL_DIR)/order_survivor
	-$(FORMAL_SBY) -d ../$(FORMAL_DIR)/order_survivor order.sby survivor > /dev/null
	sh formal/judge.sh $(FORMAL_DIR)/order_survivor pass
	for task in $(FORMAL_PARK_TASKS); do \
	  rm -rf $(FORMAL_DIR)/park_order_$$task; \
	  ($(FORMAL_SBY) -d ../$(FORMAL_DIR)/park_order_$$task park_order.sby $$task > /dev/null); \
	  sh formal/judge.sh $(FORMAL_DIR)/park_order_$$task pass || exit 1; \
	done

formal-bad: formal-mutants
	rm -rf $(FORMAL_DIR)/order_bad
	-$(FORMAL_SBY) -d ../$(FORMAL_DIR)/order_bad order.sby bad > /dev/null
	sh formal/judge.sh $(FORMAL_DIR)/order_bad fail hold_equal
	rm -rf $(FORMAL_DIR)/park_order_bad
	-$(FORMAL_SBY) -d ../$(FORMAL_DIR)/park_order_bad park_order.sby bad > /dev/null
	sh formal/judge.sh $(FORMAL_DIR)/park_order_bad fail head_valid_equal head_equal
