# unit proof of the event counter, and the same proof on a copy with its surviving mutant
BUILD ?= build

.PHONY: check-formal
check-formal:
	@python3 tests/formal/prove_counter.py --out $(BUILD)/checks/formal --name $@
