# the installed tools behind the flow's steps; the Makefile names none of them

# synthesis: $(call synthesize,OUT_DIR,SDC,TOP,SOURCES)
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4)

# a layout stage of OpenROAD commands: $(call layout,SCRIPT)
layout = laypnr -exit $(1)

# equivalence reference from the RTL, without the scan outputs: $(call reference,OUT,TOP,LIBS,SOURCES)
reference = gatesyn ref --top $(2) $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
	--findings $(1).found -o $(1) $(4)

# equivalence job from tools/eqcheck.yaml.in, run in the job's real folder: $(call prove,JOB_DIR,LIBS)
prove = (cd $$(realpath $(1)) && sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(2)))|' \
	$(CURDIR)/tools/eqcheck.yaml.in > job.yaml && eqcheck --config job.yaml)

comma := ,
space := $(subst ,, )
