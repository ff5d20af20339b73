root := $(abspath ../../..)
build := $(root)/build/ctl/unit
sources := kit_cells.sv \
  $(root)/rtl/sre_sync.sv \
  $(root)/rtl/sre_reset.sv \
  $(root)/rtl/sre_axil.sv \
  $(root)/rtl/sre_regs.sv \
  $(root)/rtl/sre_seq.sv \
  ctl_tb.sv
seeds := 1 2 3 4

# every run starts from a random state and must end with BENCH PASS
run: $(build)/ctl_tb
	@for seed in $(seeds); do \
	  $(build)/ctl_tb +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed > $(build)/seed$$seed.log 2>&1; \
	  if tail -n 5 $(build)/seed$$seed.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL\|Assertion failed\|%Error' $(build)/seed$$seed.log; \
	  then echo "seed $$seed: pass"; \
	  else echo "seed $$seed: FAIL, see $(build)/seed$$seed.log"; exit 1; fi; \
	done

$(build)/ctl_tb: $(sources)
	mkdir -p $(build)
	verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module ctl_tb \
	  --Mdir $(build)/obj -o $(build)/ctl_tb $(sources) > $(build)/build.log 2>&1 \
	  || (tail -n 30 $(build)/build.log; exit 1)

.PHONY: run
