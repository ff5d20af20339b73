# the simulator of the four-state check: $(call four_states,SOURCES,LOG)
four_states = poppy sim tests/fourstate/sre_fourstate_tb.sv $(1) --top sre_fourstate_tb --threads $(THREADS) \
	-nospecify > $(2) 2>&1

# a unit bench on the simulator in four states: make four-states-unit UNIT_SOURCES="..." UNIT_TOP=NAME
.PHONY: four-states-unit
four-states-unit:
	poppy sim $(strip $(UNIT_SOURCES)) --top $(UNIT_TOP) --threads $(THREADS)
