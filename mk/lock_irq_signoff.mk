# Lock-loss interrupt ECO sign-off, checks and hand-off

LOCK_BUILD          ?= build/lock_irq
LOCK_SIGNOFF_CONFIG := signoff/$(DESIGN)_lock_irq.toml
LOCK_SIGNOFF_RUN    ?= build/signoff/$(DESIGN)-lock_irq
LOCK_HANDOFF        ?= build/handoff_lock_irq
LOCK_DESIGN         := $(LOCK_BUILD)/design.json
LOCK_VERIF          := $(LOCK_BUILD)/verif
LOCK_ECO_REPORT     := $(LOCK_BUILD)/reports/eco_lock_irq.rpt
LOCK_DRC_REPORT     := $(LOCK_BUILD)/reports/eco_lock_irq.drc.rpt
LOCK_BENCH_CHECKS   ?= lock,design,bench,mutants
SIGNOFF             ?= signoff
PYTHON              ?= python3

# The hand-off runs as a make of its own with BUILD=$(LOCK_BUILD), which
# reads this file too, so the rules below stand only in the make of the base.
ifneq ($(abspath $(BUILD)),$(abspath $(LOCK_BUILD)))

.PHONY: signoff_lock_irq handoff_lock_irq lock_irq_checks netlist_checks_lock_irq clean_lock_irq
.PHONY: bench_lock_irq idle_rules_lock_irq model_test_lock_irq signoff_bench_lock_irq frozen_lock_irq
.PHONY: equivalence_lock_irq scan_shift_lock_irq reset_x_lock_irq reset_x_netlist_lock_irq
.PHONY: check_routed_lock_irq check_floorplan_lock_irq clock_report_lock_irq ir_hotspots_lock_irq ci-lock_irq eco_paths_lock_irq

# Sources, bench and cases of the patched copy
LOCK_RTL_FILES = $(LOCK_SRC)/rtl/*.v $(LOCK_SRC)/tb/macros/*.v
LOCK_BENCH_ENV = BENCH_TB=$(LOCK_SRC)/tb/bayeux_tce_tb.sv BENCH_DESIGN=$(LOCK_SRC)/design.json \
                 CASE_ROOT=$(LOCK_SRC) RTL_FILES="$(LOCK_RTL_FILES)"

# Cell and SRAM models of the netlist simulations, apart from the base's
LOCK_MODELS_ENV = SCAN_SHIFT_MODELS=$(LOCK_VERIF)/models SCAN_SHIFT_MACROS=$(LOCK_SRC)/tb/macros

# Commands and Python modules, with the sweep and the solver of the cone search
LOCK_SIGNOFF_COMMANDS = $(SIGNOFF_COMMANDS) yosys-abc z3

# Whole sign-off of the ECO layout, with its project checks, the IR hot spots
# of its sign-off run and its hand-off
signoff_lock_irq:
	@scripts/check_tools.sh --target signoff_lock_irq --python $(PYTHON) \
	  --commands "$(LOCK_SIGNOFF_COMMANDS)" --modules "$(SIGNOFF_MODULES)"
	$(MAKE) lock_irq
	$(MAKE) lock_irq_checks $(LOCK_DESIGN)
	$(SIGNOFF) run $(LOCK_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) ir_hotspots_lock_irq
	$(MAKE) handoff_lock_irq

# Project checks of the patched copy and of the ECO layout
lock_irq_checks: model_test_lock_irq bench_lock_irq idle_rules_lock_irq netlist_checks_lock_irq \
                 check_routed_lock_irq check_floorplan_lock_irq clock_report_lock_irq eco_paths_lock_irq
netlist_checks_lock_irq: equivalence_lock_irq scan_shift_lock_irq reset_x_lock_irq reset_x_netlist_lock_irq

# Design description for sign-off, paths from the project's root
# Sign-off runs the bench from the root, so the bench build gets the copy's
# case folder as CASE_ROOT, or the runs would read the base's cases.
$(LOCK_DESIGN): $(LOCK_BUILD)/src.sha256 scripts/patched_design.py
	$(PYTHON) scripts/patched_design.py $(LOCK_SRC) --define 'CASE_ROOT="$(LOCK_SRC)/tests/cases/"' --out $@

# Reference model self-checks of the copy
model_test_lock_irq: $(LOCK_BUILD)/src.sha256
	cd $(LOCK_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# Patched testbench on the patched RTL, every run, from the copy's cases
bench_lock_irq: $(LOCK_BUILD)/src.sha256
	BENCH_BUILD=$(LOCK_BUILD)/tb $(LOCK_BENCH_ENV) scripts/run_bench.sh

# Idle rules of the copy on the patched RTL
idle_rules_lock_irq: $(LOCK_BUILD)/src.sha256
	BENCH_BUILD=$(LOCK_BUILD)/tb_idle BENCH_EXTRA=$(LOCK_SRC)/tests/idle_rules/tce_idle_rules.sv $(LOCK_BENCH_ENV) \
	  scripts/run_bench.sh
	@grep -h "idle rules" $(LOCK_BUILD)/tb_idle/logs/*.log | sed 's/^- /    /'

# Sign-off's lock, design, bench and mutant checks on the copy
signoff_bench_lock_irq: $(LOCK_DESIGN)
	$(SIGNOFF) run $(LOCK_SIGNOFF_CONFIG) --only $(LOCK_BENCH_CHECKS) --out build/signoff_bench_lock_irq

# Sign-off's frozen table on the ECO layout
# Its goals on the figures of the table are judged in the whole run, since a
# run of a few checks lacks the figures of the other goals.
frozen_lock_irq: $(LOCK_DESIGN) $(LOCK_BUILD)/final.def
	$(SIGNOFF) run $(LOCK_SIGNOFF_CONFIG) --only frozen --out build/signoff_frozen_lock_irq

# Equivalence of the ECO netlist with the patched RTL, scan held off
equivalence_lock_irq: $(LOCK_BUILD)/final.def
	EQUIVALENCE_BUILD=$(LOCK_VERIF)/equivalence scripts/equivalence.sh --netlist $(LOCK_BUILD)/final.v \
	  --rtl $(LOCK_SRC)/rtl --flow-build $(LOCK_BUILD)

# Scan shift through every chain at its new length
# The lengths that the ECO reports are written in the stitch log's form for
# the comparison. Every new register must be a scan register, so the netlist
# holds as many more of them as the cone report lists new registers.
scan_shift_lock_irq: $(LOCK_BUILD)/final.def
	@mkdir -p $(LOCK_VERIF)
	sed -n '/^scan chains$$/,/^$$/p' $(LOCK_ECO_REPORT) \
	  | awk 'NF == 4 && $$1 ~ /^[0-9]+$$/ { printf "chain %d of %s %d registers\n", $$1, $$2, $$4 }' > $(LOCK_VERIF)/chains.txt
	@test -s $(LOCK_VERIF)/chains.txt || { echo "scan_shift_lock_irq: no chain lengths in $(LOCK_ECO_REPORT)"; exit 1; }
	SCAN_SHIFT_BUILD=$(LOCK_VERIF)/scan_shift $(LOCK_MODELS_ENV) scripts/scan_shift.sh --netlist $(LOCK_BUILD)/final.v \
	  --bench $(LOCK_SRC)/tests/scan_shift/scan_shift_tb.sv --report $(LOCK_VERIF)/chains.txt
	@base=$$(grep -c '^ *SDFH[A-Za-z0-9_]* ' $(BUILD)/final.v); \
	  eco=$$(grep -c '^ *SDFH[A-Za-z0-9_]* ' $(LOCK_BUILD)/final.v); \
	  new=$$(sed -n 's/^  new registers *\([0-9][0-9]*\)$$/\1/p' $(LOCK_BUILD)/cones/cones.rpt); \
	  if [ -z "$$new" ]; then \
	    echo "scan_shift_lock_irq: no count of new registers in $(LOCK_BUILD)/cones/cones.rpt"; exit 1; \
	  elif [ "$$eco" -ne $$(( base + new )) ]; then \
	    echo "scan_shift_lock_irq: FAIL, $$eco scan registers, $$base in the base and $$new new"; exit 1; \
	  else \
	    echo "scan_shift_lock_irq: $$eco scan registers, $$base in the base and $$new new"; \
	  fi

# Four-state reset simulation of the patched RTL and of the ECO netlist
reset_x_lock_irq: $(LOCK_BUILD)/src.sha256
	RESET_X_BUILD=$(LOCK_VERIF)/reset_x scripts/reset_x.sh --rtl $(LOCK_SRC)/rtl \
	  --bench $(LOCK_SRC)/tests/reset_x/reset_x_tb.sv --macros $(LOCK_SRC)/tb/macros

reset_x_netlist_lock_irq: $(LOCK_BUILD)/final.def
	RESET_X_BUILD=$(LOCK_VERIF)/reset_x_netlist SCAN_SHIFT_BUILD=$(LOCK_VERIF)/scan_shift $(LOCK_MODELS_ENV) \
	  scripts/reset_x.sh --netlist $(LOCK_BUILD)/final.v --bench $(LOCK_SRC)/tests/reset_x/reset_x_tb.sv

# Routed checks of the ECO layout, with the router's report of the ECO
check_routed_lock_irq: $(LOCK_BUILD)/final.def
	@mkdir -p $(LOCK_LOGS)
	CHECK_DEF=$(LOCK_BUILD)/final.def CHECK_DRC=$(LOCK_DRC_REPORT) SIGNOFF_PENDING=signoff/pending \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_routed.tcl 2>&1 \
	  | tee $(LOCK_LOGS)/check_routed.log | grep -v "^\\[INFO\\|^\\[WARN"
	@tail -1 $(LOCK_LOGS)/check_routed.log | grep -q "all passed"

# Floorplan and scan targets on the ECO layout, which has no placed stage of its own
check_floorplan_lock_irq: $(LOCK_BUILD)/final.def
	CHECK_DEF=$(LOCK_BUILD)/final.def openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# Clock skew and insertion of the ECO layout at every corner
clock_report_lock_irq: $(LOCK_BUILD)/final.def
	@mkdir -p $(LOCK_LOGS) $(LOCK_BUILD)/reports
	CLOCK_DEF=$(LOCK_BUILD)/final.def openroad -no_init -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl \
	  > $(LOCK_LOGS)/clock_report.log 2>&1 || { tail -5 $(LOCK_LOGS)/clock_report.log; exit 1; }
	@sed -n '/^clock report/,$$p' $(LOCK_LOGS)/clock_report.log | tee $(LOCK_BUILD)/reports/clock_report.txt

# Worst paths through the ECO's new cells, with the routed check's parasitics
LOCK_NEW_REGISTERS = u_regs.event_toggle\[4\]* u_regs.irq_status\[4\]* u_regs.irq_enable\[4\]* \
                     u_regs.to_fabric_seen\[5\]* u_regs.u_sync_lock_lost.*
eco_paths_lock_irq: $(LOCK_BUILD)/final.def
	FLOW_SETUP=$(SETUP) ECO_DEF=$(LOCK_BUILD)/final.def ECO_SPEF=$(LOCK_BUILD)/final.spef ECO_SDC=$(call sdc_for,func) \
	  ECO_REGISTERS='$(LOCK_NEW_REGISTERS)' openroad -no_init -no_splash -exit -threads $(THREADS) scripts/eco_paths.tcl \
	  > $(LOCK_LOGS)/eco_paths.log 2>&1 || { tail -5 $(LOCK_LOGS)/eco_paths.log; exit 1; }
	@grep '^eco_paths:' $(LOCK_LOGS)/eco_paths.log | tee $(LOCK_BUILD)/reports/eco_paths.txt

# Power sources of the ECO layout, whose grid is the base's
$(LOCK_BUILD)/power_sources.toml: $(BUILD)/power_sources.toml
	@mkdir -p $(@D)
	cp $< $@

# Hot spots of the ECO layout from its sign-off run, by the plan's rule
ir_hotspots_lock_irq: $(LOCK_BUILD)/power_sources.toml
	$(MAKE) ir_hotspots IR_DEF=$(LOCK_BUILD)/final.def IR_SIGNOFF=$(LOCK_SIGNOFF_RUN) \
	  IR_SOURCES=$(LOCK_BUILD)/power_sources.toml HOTSPOT_OUT=$(LOCK_BUILD)/ir_hotspots

# Hand-off views of the ECO database, with mk/handoff.mk run on $(LOCK_BUILD)
# The virus SAIF comes from the patched testbench, run from the copy so that
# it reads the copy's cases. The after maps are the ECO's sign-off run and the
# before maps the freeze layout's, whose run is made first with the base's
# own configuration. The ECO's run reads the base's DEF as its frozen start
# too, which the hand-off check is told to pass over.
LOCK_VIRUS_INPUTS = $(LOCK_BUILD)/final.v scripts/virus_activity.sh scripts/scan_shift.sh $(LOCK_SRC)/tb/bayeux_tce_tb.sv \
                    $(sort $(wildcard $(LOCK_SRC)/tb/macros/*.v $(LOCK_SRC)/tests/cases/virus/*)) \
                    $(sort $(wildcard tools/activity*)) tools/saif_window.py
LOCK_HANDOFF_ENV = VIRUS_BENCH=$(LOCK_SRC)/tb/bayeux_tce_tb.sv VIRUS_MACROS=$(LOCK_SRC)/tb/macros VIRUS_CASE_ROOT=$(LOCK_SRC) \
                   $(LOCK_MODELS_ENV) SCAN_SHIFT_BUILD=$(LOCK_VERIF)/scan_shift HANDOFF_START_DEF=$(BUILD)/final.def
handoff_lock_irq: $(LOCK_BUILD)/power_sources.toml $(IR_BEFORE_RUN)/report.json $(LOCK_DESIGN)
	@test -d $(LOCK_SRC)/tests/cases/virus || { echo "handoff_lock_irq: no $(LOCK_SRC)/tests/cases/virus, run make lock_irq"; exit 1; }
	$(LOCK_HANDOFF_ENV) $(MAKE) --no-print-directory BUILD=$(LOCK_BUILD) THREADS=$(THREADS) HANDOFF=$(LOCK_HANDOFF) \
	  SIGNOFF_CONFIG=$(LOCK_SIGNOFF_CONFIG) IR_AFTER_RUN=$(LOCK_SIGNOFF_RUN) IR_BEFORE_RUN=$(IR_BEFORE_RUN) \
	  INPUTS_handoff_virus='$(LOCK_VIRUS_INPUTS)' handoff

# Checks of the ECO that CI runs on the base that it builds
# Sign-off's mutants of the patched RTL take about 3 minutes and are left to
# the sign-off, so that CI stays near 30 minutes.
ci-lock_irq: model_test_lock_irq bench_lock_irq idle_rules_lock_irq reset_x_lock_irq
	$(MAKE) signoff_bench_lock_irq LOCK_BENCH_CHECKS=lock,design,bench
	$(MAKE) lock_irq
	$(MAKE) check_routed_lock_irq equivalence_lock_irq scan_shift_lock_irq reset_x_netlist_lock_irq frozen_lock_irq

clean_lock_irq:
	rm -rf $(LOCK_BUILD) $(LOCK_HANDOFF) $(LOCK_SIGNOFF_RUN) build/signoff_bench_lock_irq build/signoff_frozen_lock_irq

endif
