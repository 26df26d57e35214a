# ============================================================================
# tools.mk
# Command lines of the synthesis, layout and equivalence tools
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

GATESYN   ?= gatesyn
LAYPNR    ?= laypnr
EQCHECK   ?= eqcheck
POPPY     ?= poppy

# Synthesis and layout repeat exactly only at a fixed thread count, so the
# make files pin LAYOUT_THREADS for each level.
LAYOUT_THREADS ?= $(THREADS)

# Every run has a time limit, in seconds.
SYNTH_TIMEOUT  ?= 1800
LAYOUT_TIMEOUT ?= 3600
SIM_TIMEOUT    ?= 900

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,LEVEL,OUTPUT_DIR,FILES,SDC,PARAMETERS,BLACKBOXES,EXTRA_LIBS,KEPT_MODULES)
synthesize = \
	SYNTH_OUT=$(2) \
	SYNTH_KEEP="$(8)" \
	SYNTH_FILES="$(3)" \
	SYNTH_SDC=$(4) \
	SYNTH_PARAMS="$(5)" \
	SYNTH_BLACKBOXES="$(6)" \
	SYNTH_LIBS="$(SYNTH_LIBS) $(7)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	SYNTH_THREADS=$(LAYOUT_THREADS) \
	timeout $(SYNTH_TIMEOUT) $(GATESYN) --run-record $(2)/run.json tools/synth.tcl $(1) > $(2)/synth.log 2>&1

# Word-level reference of the RTL for the equivalence check.
# $(call reference,LEVEL,OUTPUT,FILES,PARAMETERS,REMOVED_PORTS)
reference = \
	timeout $(SYNTH_TIMEOUT) $(GATESYN) ref --top $(1) $(foreach p,$(4),-G $(p)) $(foreach p,$(5),--remove-port $(p)) \
		$(foreach l,$(SYNTH_LIBS),--lib $(l)) --threads $(THREADS) \
		--findings $(2).found -o $(2) $(3)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG)
# The log holds the whole run; its end is shown when a step fails.
layout = timeout $(LAYOUT_TIMEOUT) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null \
	|| { tail -n 20 $(2); false; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Job file for one netlist against its reference. The hints are the synthesis
# stages. Scan enable is held low, and the scan outputs are off both designs.
# $(call equivalence_job,JOB,TOP,REFERENCE,NETLIST,STAGES,CLOCKS,CONSTANTS)
define equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(3)', '$(3).boxes']" \
	  "  - ['$(4)', '$(3).boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(SYNTH_LIBS),'$(realpath $(l))'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(6))]" \
	  "constants: {$(7)}" \
	  "hints: ['$(5)']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_WALL)" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(1)
endef

# The same for a design with more than one clock. With the checker's guards
# against pulses on clocks and resets and against crossings on, such a check
# ends with no answer, so they are turned off, and glitches and crossings go
# unchecked. Waves of a difference go beside the report.
# $(call equivalence_job_clocks,JOB,TOP,REFERENCE,NETLIST,STAGES,CLOCKS,CONSTANTS)
define equivalence_job_clocks
	$(call equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
	printf '%s\n' "control_rule: off" "trace_vcd: difference.vcd" >> $(1)
endef

# Verdict, assumptions and differences of a finished check, one a line.
# $(call equivalence_result,WORK_DIR)
equivalence_result = sed -n -e 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' \
	-e '/^\(Verdict\|Found difference\|diagnosis\|difference\|counterexample\)/p' $(1)/equivalence.log

EQUIVALENCE_WALL    ?= 3000
EQUIVALENCE_TIMEOUT ?= 3600

# The checker refuses paths through symbolic links, so it runs in the real
# folder. $(call equivalence,WORK_DIR,JOB)
equivalence = cd $$(realpath $(1)) && timeout $(EQUIVALENCE_TIMEOUT) $(EQCHECK) --config $(2)

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

# Four-state simulation of a netlist with the kit's cell models, timing
# checks and paths off. It fails on $$error.
# $(call gate_simulation,FILE_LIST,TOP,LOG)
gate_simulation = timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) > $(3) 2>&1 \
	|| { tail -n 20 $(3); false; }

# ----------------------------------------------------------------------------
# Programs checked by CI
# ----------------------------------------------------------------------------

# They come with the machine, and CI fails where one is missing.
TOOL_PROGRAMS = $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY)
