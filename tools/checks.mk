# the simulator of the four-state check: $(call four_states,SOURCES,LOG)
# The RTL's concurrent assertions are left to the benches. From an unknown start their disable condition, the
# reset register, is itself unknown on the first clock edge, so they would fail there.
four_states = poppy sim tests/fourstate/sre_fourstate_tb.sv $(1) --top sre_fourstate_tb --threads $(THREADS) \
	--no-assert -nospecify > $(2) 2>&1
