# simulation for the project's checks, in four states: $(call CHECK_SIMULATE,file list,top,log,plusargs)
CHECK_SIMULATE = $(POPPY) sim -f $(1) --top $(2) --seed 1 --threads 4 --build-threads 4 \
	--cache $(dir $(1))cache $(4) > $(3) 2>&1

# netlists run from X with the cell models' timing paths and checks off
CHECK_NETLIST_OPTIONS := -nospecify

# layout of a database: $(call PNR_DEF,database,def)
PNR_DEF = printf 'read_db %s\nwrite_def %s\n' $(1) $(2) > $(2).tcl && $(LAYPNR) -threads 4 -exit $(2).tcl
