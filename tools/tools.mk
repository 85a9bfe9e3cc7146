GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)
POPPY := poppy
EQCHECK := eqcheck

# synthesis: $(call SYNTHESIZE,folder,lanes or empty for the default)
SYNTH_THREADS := 8
SYNTH_VERSION = $(shell $(GATESYN) --version)
SYNTHESIZE = $(GATESYN) tools/synth.tcl out $(1) lanes "$(2)" kit $(KIT) sdc $(FUNC_SDC) \
	threads $(SYNTH_THREADS) macros "$(MEMORY_MACROS)" include "$(RTL_INCLUDES)" defines "$(RTL_DEFINES)" files "$(RTL_FILES)" \
	> $(1)/synth.log 2>&1 || { tail -n 20 $(1)/synth.log; exit 1; }

# place and route: the flow's make call runs OpenROAD's commands on laypnr
PNR_ENV = OPENROAD_EXE=$(or $(LAYPNR),laypnr-not-found) PNR_SETTINGS=$(abspath tools/pnr_settings.tcl)

# timing repair on the routed database pads only the ends that miss hold, not every end
# near the margin
PNR_ECO_REPAIR_ARGS := -hold_missed_only

# extraction of a routed database whose changed nets have no wire yet: the place-and-route tool
# keeps nothing from an extraction that finds open nets unless told to keep the rest
PNR_OPEN_EXTRACT_ARGS := -allow_connection_faults

# netlist of a database: $(call PNR_NETLIST,database,netlist)
PNR_NETLIST = printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl && $(LAYPNR) -exit $(2).tcl

# testbench: $(call SIMULATE,file list,plusargs)
BENCH_SEED := 1
SIMULATE = $(POPPY) sim -f $(1) --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads 4 --cache build/bench/cache $(2)

# equivalence: reference from the RTL, then the job in its own real folder
# $(call EQUIV_REFERENCE,reference file,lanes or empty)
EQUIV_REFERENCE = $(GATESYN) ref --top chz $(if $(2),-G LANES=$(2)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	--remove-port scan_out $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) \
	--findings $(1).findings -o $(1) $(RTL_FILES)
EQUIV_JOB = python3 tools/eqcheck/job.py
EQUIV_CHECK = cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml

# a script of OpenROAD commands on a saved database: $(call PNR_SCRIPT,script)
PNR_SCRIPT = $(or $(LAYPNR),laypnr) -exit -no_init -threads 4 $(1)

# commands that the steps run, for .ci/run to look for
ci-commands:
	@echo $(GATESYN) $(EQCHECK) $(firstword $(call PNR_SCRIPT))
