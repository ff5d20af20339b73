# the project's own checks of targets that sign-off does not measure; the tools' commands come from tools/*.mk
CHECKS := build/checks
CHECK_NETLIST ?= $(FLOW)/final.v
CHECK_DEF ?= $(FLOW)/final.def
CHECK_SPEF ?= $(FLOW)/final.spef
CHECK_CHAINS ?= doc/chains/base.txt
FOURSTATE_RTL ?= $(RTL)
FOURSTATE_ARGS ?=
CHECK_CASES := tests/cases/checks
KIT_MODELS = $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) $(PLATFORM)/verilog/stdcell/empty.v

.PHONY: checks checks-fail check-chain-notes check-chain-notes-fails check-scan check-scan-fails check-cell-mix check-cell-mix-fails check-fourstate \
	check-fourstate-fails check-eco check-eco-fails

checks: check-scan check-fourstate check-cell-mix check-eco check-async-fanout
checks-fail: check-async-fanout-fails check-spares-fails check-chain-notes-fails check-scan-fails check-fourstate-fails check-cell-mix-fails check-eco-fails check-eco-changes-fails

# a bad case must fail its check with every line of its expected.txt in the report: $(call expected_lines,CASE,REPORT)
expected_lines = test -s $(1)/expected.txt || { echo "$(1) has no expected.txt"; exit 1; }; \
	while read -r line; do \
		grep -qF "$$line" $(2) || { echo "missing from the report of $(1): $$line"; exit 1; }; \
	done < $(1)/expected.txt; \
	echo "the check fails the bad case $(1) as expected"

# scan shift through every chain, in four states with the kit's cell models, and the traced chains against the
# committed table that the integration notes give: $(call scan_shift,NETLIST,OUT_DIR,--expect TABLE)
scan_shift = python3 scripts/scan_shift.py --netlist $(1) --out $(2) $(3) \
	$(foreach model,$(KIT_MODELS) $(PLATFORM)/verilog/fakeram_256x128.v rtl/fakeram7_64x256.sv,--model $(model)) \
	--clock clk_core --clock s_axil_aclk --high rst_core_n --high s_axil_aresetn --high scan_en

check-scan: $(CHECK_NETLIST) $(CHECK_CHAINS) scripts/scan_shift.py
	rm -rf $(CHECKS)/scan
	$(call scan_shift,$(CHECK_NETLIST),$(CHECKS)/scan,--expect $(CHECK_CHAINS))

check-scan-fails:
	@mkdir -p $(CHECKS)/cases
	@for case in $(CHECK_CASES)/scan_*; do \
		report=$(CHECKS)/cases/$$(basename $$case).txt; \
		table=; [ -f $$case/chains.txt ] && table=$$case/chains.txt; \
		if $(call scan_shift,$$case/netlist.v,$(CHECKS)/cases/$$(basename $$case),$${table:+--expect $$table}) > $$report 2>&1; then \
			echo "the check passed the bad case $$case"; exit 1; \
		fi; \
		$(call expected_lines,$$case,$$report); \
	done

# the integration notes' chain tables against the committed chain tables that check-scan holds the netlists to
CHAIN_NOTES = base eco2 1600

check-chain-notes: scripts/chain_table.py doc/integration.rst $(CHAIN_NOTES:%=doc/chains/%.txt)
	@status=0; for name in $(CHAIN_NOTES); do \
		python3 scripts/chain_table.py --name $$name --chains doc/chains/$$name.txt --check doc/integration.rst \
			|| status=1; \
	done; exit $$status

check-chain-notes-fails:
	@mkdir -p $(CHECKS)/cases
	@case=$(CHECK_CASES)/chain_notes; report=$(CHECKS)/cases/chain_notes.txt; \
	if python3 scripts/chain_table.py --name 1600 --chains doc/chains/1600.txt --check $$case/notes.rst \
			> $$report 2>&1; then \
		echo "the check passed the bad case $$case"; exit 1; \
	fi; \
	$(call expected_lines,$$case,$$report)

# threshold mix and hold-buffer area of a layout
check-cell-mix: $(CHECK_DEF) scripts/cell_mix.py
	python3 scripts/cell_mix.py --def $(CHECK_DEF) --hold-pattern 'hold*'

check-cell-mix-fails:
	@mkdir -p $(CHECKS)/cases
	@case=$(CHECK_CASES)/cell_mix; report=$(CHECKS)/cases/cell_mix.txt; \
	if python3 scripts/cell_mix.py --def $$case/layout.def --hold-list $$case/hold.txt --hold-pattern 'hold*' \
			> $$report 2>&1; then \
		echo "the check passed the bad case $$case"; exit 1; \
	fi; \
	$(call expected_lines,$$case,$$report)

# no control output unknown after both resets at their minimum length, on the RTL and on a netlist
FOURSTATE_MODELS = $(PLATFORM)/verilog/fakeram_256x128.v rtl/fakeram7_64x256.sv

check-fourstate: $(CHECK_NETLIST) tests/fourstate/sre_fourstate_tb.sv tests/fourstate/kit_cells.sv
	rm -rf $(CHECKS)/fourstate && mkdir -p $(CHECKS)/fourstate
	$(call four_states,$(FOURSTATE_ARGS) tests/fourstate/kit_cells.sv $(KIT_MODELS) $(FOURSTATE_MODELS) $(FOURSTATE_RTL),$(CHECKS)/fourstate/rtl.log) \
		|| (grep -v "Time:" $(CHECKS)/fourstate/rtl.log | tail -20; exit 1)
	grep "^BENCH PASS" $(CHECKS)/fourstate/rtl.log
	sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)S?L /\1R /' $(CHECK_NETLIST) > $(CHECKS)/fourstate/netlist.v
	$(call four_states,$(FOURSTATE_ARGS) +netlist $(CHECKS)/fourstate/netlist.v $(KIT_MODELS) $(FOURSTATE_MODELS),$(CHECKS)/fourstate/netlist.log) \
		|| (grep -v "Time:" $(CHECKS)/fourstate/netlist.log | tail -20; exit 1)
	grep "^BENCH PASS" $(CHECKS)/fourstate/netlist.log

check-fourstate-fails:
	@mkdir -p $(CHECKS)/cases
	@case=$(CHECK_CASES)/fourstate_unreset; report=$(CHECKS)/cases/fourstate_unreset.txt; \
	if $(call four_states,$$case/sre.sv,$$report) && grep -q "^BENCH PASS" $$report; then \
		echo "the check passed the bad case $$case"; exit 1; \
	fi; \
	$(call expected_lines,$$case,$$report)

# ECO dry run at the fast corner with the ECO's hold uncertainty and transition limit
check-eco: $(CHECK_DEF) $(CHECK_SPEF) scripts/eco_dry_run.tcl
	rm -rf $(CHECKS)/eco && mkdir -p $(CHECKS)/eco
	THREADS=$(THREADS) DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) OUT=$(CHECKS)/eco \
	MODES="func=constraints/sre_func.sdc shift=constraints/sre_shift.sdc" \
		$(call layout,scripts/eco_dry_run.tcl) > $(CHECKS)/eco/run.log 2>&1 || (tail -20 $(CHECKS)/eco/run.log; exit 1)
	grep -E "^(eco dry run|pass)" $(CHECKS)/eco/run.log

check-eco-fails:
	@mkdir -p $(CHECKS)/cases
	@case=$(CHECK_CASES)/eco_overload; report=$(CHECKS)/cases/eco_overload.txt; \
	if THREADS=$(THREADS) DEF=$$case/layout.def OUT=$(CHECKS)/cases/eco_overload MODES="func=$$case/case.sdc" \
			$(call layout,scripts/eco_dry_run.tcl) > $$report 2>&1; then \
		echo "the check passed the bad case $$case"; exit 1; \
	fi; \
	$(call expected_lines,$$case,$$report)

# fan-out of the asynchronous synchronizer stages up to the first registers, macros, clock gates and ports, on a
# database's netlist, and on the synthesized one in CI
ASYNC_NETLIST ?= $(CHECK_NETLIST)
async_fanout = python3 scripts/check_async_fanout.py $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	$(foreach port,$(2),--reset $(port))

.PHONY: check-async-fanout check-async-fanout-synth check-async-fanout-fails

check-async-fanout: $(ASYNC_NETLIST) scripts/check_async_fanout.py
	@mkdir -p $(CHECKS)
	$(call async_fanout,$(ASYNC_NETLIST),rst_core_n s_axil_aresetn) > $(CHECKS)/async_fanout.txt \
		|| (cat $(CHECKS)/async_fanout.txt; exit 1)
	cat $(CHECKS)/async_fanout.txt

check-async-fanout-synth: $(FLOW)/synth/sre.v
	$(MAKE) --no-print-directory check-async-fanout ASYNC_NETLIST=$< CHECKS=$(CHECKS)/synth

check-async-fanout-fails:
	@mkdir -p $(CHECKS)/cases
	@case=$(CHECK_CASES)/async_bad; report=$(CHECKS)/cases/async_bad.txt; \
	if $(call async_fanout,$$case/netlist.v,s_axil_aresetn) > $$report 2>&1; then \
		echo "the check passed the bad case $$case"; exit 1; \
	fi; \
	$(call expected_lines,$$case,$$report)

# spare groups, spare cells and spare flip-flops of each clock on a netlist against the specification's spare table,
# which SPARE_TABLE gives as the check's arguments
spares_check = python3 scripts/check_spares.py $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(2)

.PHONY: check-spares check-spares-fails

check-spares: $(CHECK_NETLIST) scripts/check_spares.py scripts/check_async_fanout.py
	@mkdir -p $(CHECKS)
	@test -n "$(SPARE_TABLE)" || { echo "check-spares: no SPARE_TABLE"; exit 1; }
	$(call spares_check,$(CHECK_NETLIST),$(SPARE_TABLE)) > $(CHECKS)/spares.txt || (cat $(CHECKS)/spares.txt; exit 1)
	cat $(CHECKS)/spares.txt

check-spares-fails:
	@mkdir -p $(CHECKS)/cases
	@case=$(CHECK_CASES)/spares_short; report=$(CHECKS)/cases/spares_short.txt; \
	if $(call spares_check,$$case/netlist.v,--groups 2 --cells 6 --flops clk_core=1 --flops s_axil_aclk=1) \
			> $$report 2>&1; then \
		echo "the check passed the bad case $$case"; exit 1; \
	fi; \
	$(call expected_lines,$$case,$$report)
