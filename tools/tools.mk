# SYNTHESIS
# $(call synthesize,top,rtl files,sdc,out folder,kept modules,black boxes,their libraries,their lefs,effort)
synthesize = env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) \
	SYNTH_SDC_DIR=$(SIGNOFF_HOME) SYNTH_OUT=$(4) SYNTH_KEEP="$(5)" SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_BLACKBOX="$(6)" SYNTH_BLOCK_LIBS="$(7)" SYNTH_BLOCK_LEFS="$(8)" SYNTH_EFFORT="$(9)" \
	gatesyn --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1

# The top's own logic lies close to its cell limit, so it is synthesized at the highest
# effort, which gave about 2,000 fewer cells than the default (run r25).
TOP_SYNTH_EFFORT := max

# LAYOUT
# $(call layout,script,log); the environment of the stage comes from the caller.
layout = laypnr -no_splash -exit -threads $(FLOW_THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	|| { tail -n 30 $(2); false; }

FLOW_HOOKS := tools/hooks

# EQUIVALENCE
# $(call prove,folder); the job file equiv.yaml and its inputs lie in the folder.
prove = { ( cd $(1) && eqcheck --config equiv.yaml > equiv.log 2>&1 ) || { tail -n 30 $(1)/equiv.log; false; }; }

# Reference model of the RTL for the proof, without the scan outputs that stitching adds.
# $(call reference,top,rtl files,out file,macros)
reference = { gatesyn ref --top $(1) --lib $(KIT_CELL_LIB_SLOW) $(foreach m,$(4),--lib $(KIT_LIB_$(m)_SLOW)) \
	--remove-port scan_out -o $(3) --findings $(3).findings $(2) > $(3).log 2>&1 || { tail -n 30 $(3).log; false; }; }

# Job of the proof: mission mode (scan shift and the reset bypass off), the macros compared
# at their pins. With two clocks the control rule is off, so glitches on clocks and resets
# are not looked for; the crossings are sign-off's.
# $(call equiv_job,top,file,clocks,resets,macro libraries[,control rule])
equiv_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/reference.v', 'in/reference.v.boxes']" \
	"  - ['in/netlist.v', 'in/reference.v.boxes']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files:" $(foreach lib,$(KIT_CELL_LIB_SLOW) $(5),"  - '$(lib)'") \
	"mode: replace" \
	"reset: {$(4)}" \
	"reset_cycles: 4" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [$(3)]" \
	"constants: {scan_en: 0, scan_mode: 0}" \
	"hints: ['in/stages']" \
	"budget_wall_s: 1800" \
	"threads: $(FLOW_THREADS)" $(if $(6),"control_rule: $(6)") > $(2)

# A copy of a proof's folder in which the netlist's first cell of one type becomes a cell of
# another type with the same pins, whose proof must not pass. With a fifth argument the proof
# must also have found the difference: an undecided proof then fails the target.
# $(call disprove,folder,copy,type,new type[,found])
disprove = rm -rf $(2) && cp -r $(1) $(2) && \
	sed -i '0,/sg13g2_$(3) /s//sg13g2_$(4) /' $(2)/in/netlist.v && \
	! cmp -s $(1)/in/netlist.v $(2)/in/netlist.v && \
	! $(call prove,$(2))$(if $(5), && grep -q 'Verdict: NOT-EQUIVALENT' $(2)/equiv.log)

# SIMULATION
# Four-state run of a harness from its file list; the checks fill in {files} and {top}.
SIM_THREADS ?= 2
SIMULATE = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f {files} --top {top}
