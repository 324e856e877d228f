# PROJECT SIGN-OFF SCRIPTS
# Each script reads the final results of both levels unless told otherwise. The simulations take a netlist (.v),
# a database (.odb, written out by OpenROAD) or the word rtl; flat timing and the targets take the databases.
PYTHON ?= python3
SIGNOFF_SCRIPTS := scripts/signoff
SIGNOFF_SCRIPTS_LOGS ?= build/signoff_scripts

# The partition may come from another flow variant than the top, for example an ECO of the frozen partition.
PARTITION_VARIANT ?= $(FLOW_VARIANT)
TOP_VARIANT ?= $(FLOW_VARIANT)
TOP_NETLIST ?=
PARTITION_NETLIST ?=
TOP_DATABASE ?=
PARTITION_DATABASE ?=
script_env = SIGNOFF_SCRIPTS_WORK=$(SIGNOFF_SCRIPTS_LOGS) PARTITION_VARIANT=$(PARTITION_VARIANT) TOP_VARIANT=$(TOP_VARIANT)
netlist_options = $(if $(TOP_NETLIST),--chofu-dep $(TOP_NETLIST)) $(if $(PARTITION_NETLIST),--dep-partition $(PARTITION_NETLIST))

.PHONY: signoff-scripts signoff-scan-shift signoff-xprop signoff-bist signoff-flat-sta signoff-power signoff-targets \
	signoff-lockstep signoff-feeds signoff-power-runs signoff-ir-mode

signoff-scripts: signoff-scan-shift signoff-xprop signoff-bist signoff-flat-sta signoff-power signoff-targets \
	signoff-lockstep signoff-feeds signoff-ir-mode

signoff-scan-shift:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	$(script_env) $(PYTHON) $(SIGNOFF_SCRIPTS)/scan_shift.py $(netlist_options) > $(SIGNOFF_SCRIPTS_LOGS)/scan_shift.log 2>&1; \
		status=$$?; cat $(SIGNOFF_SCRIPTS_LOGS)/scan_shift.log; exit $$status

signoff-xprop:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	$(script_env) $(PYTHON) $(SIGNOFF_SCRIPTS)/xprop.py $(netlist_options) > $(SIGNOFF_SCRIPTS_LOGS)/xprop.log 2>&1; \
		status=$$?; cat $(SIGNOFF_SCRIPTS_LOGS)/xprop.log; exit $$status

# One march for each TOP:PARTITION pair, for example BIST_NETLISTS="rtl:rtl build/.../1_2_yosys.v:rtl"
BIST_NETLISTS ?= $(or $(TOP_NETLIST),final):$(or $(PARTITION_NETLIST),final)

signoff-bist:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	status=0; for pair in $(BIST_NETLISTS); do \
		top=$${pair%%:*}; partition=$${pair#*:}; \
		$(script_env) $(PYTHON) $(SIGNOFF_SCRIPTS)/bist_netlist.py \
			$$([ $$top != final ] && echo --chofu-dep $$top) \
			$$([ $$partition != final ] && echo --dep-partition $$partition) || status=1; \
	done > $(SIGNOFF_SCRIPTS_LOGS)/bist_netlist.log 2>&1; \
	cat $(SIGNOFF_SCRIPTS_LOGS)/bist_netlist.log; exit $$status

# The sign-off runs of the same databases (the folders given to signoff --out).
PARTITION_SIGNOFF ?= build/signoff/dep_partition
TOP_SIGNOFF ?= build/signoff/chofu_dep

# One OpenSTA session for each mode and corner. A SPEF setting names one file for every corner or a folder with
# a file per corner, as a sign-off run writes them: by default the sign-off runs' parasitics where they exist,
# else each level's 6_final.spef. FLAT_NO_SPEF=1 times placed databases without parasitics.
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= slow fast
FLAT_TIMEOUT ?= 4h
TOP_SPEF ?= $(wildcard $(TOP_SIGNOFF)/parasitics)
PARTITION_SPEF ?= $(wildcard $(PARTITION_SIGNOFF)/parasitics)

signoff-flat-sta:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		log=$(SIGNOFF_SCRIPTS_LOGS)/flat_sta_$${mode}_$$corner.log; \
		$(script_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=$(TOP_DATABASE) FLAT_PARTITION=$(PARTITION_DATABASE) \
			FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_PARTITION_SPEF=$(PARTITION_SPEF) \
			timeout $(FLAT_TIMEOUT) sta -no_init -exit $(SIGNOFF_SCRIPTS)/flat_sta.tcl > $$log 2>&1; \
		code=$$?; \
		grep -E '^(PASS|FAIL|read|note|not)|passed,' $$log; \
		if [ $$code -ne 0 ]; then \
			status=1; grep -q '^FAIL' $$log || echo "FAIL  flat timing $$mode $$corner: sta exited with $$code (124: time-out), see $$log"; \
		elif ! grep -qE '^[0-9]+ passed, 0 failed$$' $$log; then \
			status=1; echo "FAIL  flat timing $$mode $$corner: sta ended without a result, see $$log"; \
		fi; \
	done; done; exit $$status

# Gate-level runs of both final netlists (Verilator) give each mode's activity, and one OpenSTA session for each
# mode takes the power at the slow corner with the sign-off runs' slow parasitics.
POWER_JOBS ?= 8

# The benches and runs alone, beside the top's sign-off run; signoff-power then reuses them.
signoff-power-runs:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	$(script_env) $(PYTHON) $(SIGNOFF_SCRIPTS)/power_modes.py $(netlist_options) --jobs $(POWER_JOBS) --runs-only \
		> $(SIGNOFF_SCRIPTS_LOGS)/power_modes_runs.log 2>&1; \
		status=$$?; cat $(SIGNOFF_SCRIPTS_LOGS)/power_modes_runs.log; exit $$status

signoff-power:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	$(script_env) $(PYTHON) $(SIGNOFF_SCRIPTS)/power_modes.py $(netlist_options) --jobs $(POWER_JOBS) \
		--top-spef $(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		--partition-spef $(PARTITION_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		--top-signoff $(TOP_SIGNOFF) --partition-signoff $(PARTITION_SIGNOFF) > $(SIGNOFF_SCRIPTS_LOGS)/power_modes.log 2>&1; \
		status=$$?; cat $(SIGNOFF_SCRIPTS_LOGS)/power_modes.log; exit $$status

# The IR drops come from each level's sign-off run of the same databases.
signoff-targets:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	$(script_env) $(PYTHON) $(SIGNOFF_SCRIPTS)/targets.py \
		$(if $(TOP_DATABASE),--chofu-dep $(TOP_DATABASE)) $(if $(PARTITION_DATABASE),--dep-partition $(PARTITION_DATABASE)) \
		--partition-signoff $(PARTITION_SIGNOFF) --top-signoff $(TOP_SIGNOFF) > $(SIGNOFF_SCRIPTS_LOGS)/targets.log 2>&1; \
		status=$$?; cat $(SIGNOFF_SCRIPTS_LOGS)/targets.log; exit $$status

# The lockstep check on the gate-level builds of both sign-off runs: the top's netlist with the partitions' RTL,
# and the top's RTL with the partition's netlist.
signoff-lockstep:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	status=0; for level in chofu_dep dep_partition; do \
		signoff=$$([ $$level = chofu_dep ] && echo $(TOP_SIGNOFF) || echo $(PARTITION_SIGNOFF)); \
		echo "lockstep on $$signoff/gatesim/final"; \
		tests/lockstep/lockstep.sh $$signoff/gatesim/final $(SIGNOFF_SCRIPTS_LOGS)/lockstep_$$level || status=1; \
	done > $(SIGNOFF_SCRIPTS_LOGS)/lockstep.log 2>&1; \
	cat $(SIGNOFF_SCRIPTS_LOGS)/lockstep.log; exit $$status

# The current in each supply feed, from the top's sign-off IR analysis
signoff-feeds:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	$(script_env) $(PYTHON) $(SIGNOFF_SCRIPTS)/feed_currents.py --signoff $(TOP_SIGNOFF) \
		> $(SIGNOFF_SCRIPTS_LOGS)/feed_currents.log 2>&1; \
		status=$$?; cat $(SIGNOFF_SCRIPTS_LOGS)/feed_currents.log; exit $$status

# The static drop of both levels and the feed currents at the power of the mode that draws the most, from the
# power script's table of that mode
POWER_WORK = $(SIGNOFF_SCRIPTS_LOGS)/power_modes

signoff-ir-mode:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	mode=$$(cat $(POWER_WORK)/worst_mode 2>/dev/null || echo missing); \
	$(script_env) $(PYTHON) $(SIGNOFF_SCRIPTS)/ir_mode.py --power $(POWER_WORK)/instances_worst.tsv --mode $$mode \
		--top-signoff $(TOP_SIGNOFF) \
		$(if $(TOP_DATABASE),--chofu-dep $(TOP_DATABASE)) $(if $(PARTITION_DATABASE),--dep-partition $(PARTITION_DATABASE)) \
		> $(SIGNOFF_SCRIPTS_LOGS)/ir_mode.log 2>&1; \
		status=$$?; cat $(SIGNOFF_SCRIPTS_LOGS)/ir_mode.log; exit $$status
