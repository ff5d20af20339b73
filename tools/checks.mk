# the simulator of the four-state check: $(call four_states,SOURCES,LOG)
four_states = poppy sim tests/fourstate/sre_fourstate_tb.sv $(1) --top sre_fourstate_tb --threads $(THREADS) \
	-nospecify > $(2) 2>&1
