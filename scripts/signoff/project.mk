# PROJECT SIGN-OFF SCRIPTS
# Each script reads the final netlists and databases of both levels unless told otherwise. A netlist is a .v, an
# .odb (written out by OpenROAD) or, for the simulations, the word rtl.
PYTHON ?= python3
SIGNOFF_SCRIPTS := scripts/signoff
SIGNOFF_SCRIPTS_LOGS := build/signoff_scripts
TOP_NETLIST ?=
PARTITION_NETLIST ?=
netlist_options = $(if $(TOP_NETLIST),--chofu-dep $(TOP_NETLIST)) $(if $(PARTITION_NETLIST),--dep-partition $(PARTITION_NETLIST))

.PHONY: signoff-scripts signoff-scan-shift signoff-xprop signoff-bist signoff-flat-sta signoff-targets

signoff-scripts: signoff-scan-shift signoff-xprop signoff-bist signoff-flat-sta signoff-targets

signoff-scan-shift:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	$(PYTHON) $(SIGNOFF_SCRIPTS)/scan_shift.py $(netlist_options) > $(SIGNOFF_SCRIPTS_LOGS)/scan_shift.log 2>&1; \
		status=$$?; cat $(SIGNOFF_SCRIPTS_LOGS)/scan_shift.log; exit $$status

signoff-xprop:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	$(PYTHON) $(SIGNOFF_SCRIPTS)/xprop.py $(netlist_options) > $(SIGNOFF_SCRIPTS_LOGS)/xprop.log 2>&1; \
		status=$$?; cat $(SIGNOFF_SCRIPTS_LOGS)/xprop.log; exit $$status

# One march for each TOP:PARTITION pair, for example BIST_NETLISTS="rtl:rtl build/.../1_2_yosys.v:rtl"
BIST_NETLISTS ?= $(or $(TOP_NETLIST),final):$(or $(PARTITION_NETLIST),final)

signoff-bist:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	status=0; for pair in $(BIST_NETLISTS); do \
		top=$${pair%%:*}; partition=$${pair#*:}; \
		$(PYTHON) $(SIGNOFF_SCRIPTS)/bist_netlist.py \
			$$([ $$top != final ] && echo --chofu-dep $$top) \
			$$([ $$partition != final ] && echo --dep-partition $$partition) || status=1; \
	done > $(SIGNOFF_SCRIPTS_LOGS)/bist_netlist.log 2>&1; \
	cat $(SIGNOFF_SCRIPTS_LOGS)/bist_netlist.log; exit $$status

# One OpenSTA session for each mode and corner. FLAT_NO_SPEF=1 times placed databases without parasitics.
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= slow fast

signoff-flat-sta:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=$(TOP_NETLIST) FLAT_PARTITION=$(PARTITION_NETLIST) \
			sta -no_init -exit $(SIGNOFF_SCRIPTS)/flat_sta.tcl > $(SIGNOFF_SCRIPTS_LOGS)/flat_sta_$${mode}_$$corner.log 2>&1 \
			|| status=1; \
		grep -E '^(PASS|FAIL|read|not)|passed,' $(SIGNOFF_SCRIPTS_LOGS)/flat_sta_$${mode}_$$corner.log; \
	done; done; exit $$status

signoff-targets:
	mkdir -p $(SIGNOFF_SCRIPTS_LOGS)
	$(PYTHON) $(SIGNOFF_SCRIPTS)/targets.py $(netlist_options) > $(SIGNOFF_SCRIPTS_LOGS)/targets.log 2>&1; \
		status=$$?; cat $(SIGNOFF_SCRIPTS_LOGS)/targets.log; exit $$status
