# Our own checks, beside the signoff command's

# The top under check. Each folder can also be given on its own.
CHECK_TOP_BUILD ?= build/gumweed_me
CHECK_SOURCE ?= .
CHECK_DESIGN ?= design.json
CHECK_TOP_CONFIG ?= gumweed_me
CHECK_HANDOFF_DIR ?= build/handoff
CHECK_CORE_BUILD ?= build/me_core
CHECK_TOP_SIGNOFF ?= build/signoff/$(CHECK_TOP_CONFIG)
CHECK_CORE_SIGNOFF ?= build/signoff/me_core
CHECK_WORK ?= build/checks/top
CHECK_FOLDERS := --top-build $(CHECK_TOP_BUILD) --core-build $(CHECK_CORE_BUILD) --checks $(CHECK_WORK)

# rtl, mixed (the always-on RTL with me_core synthesized), synth, or a flow
# stage whose databases both levels have (3_place, 6_final)
CHECK_VIEW ?= rtl
CHECK_PYTHON ?= python3
CHECK_SIM := $(CHECK_PYTHON) checks/sim.py --design $(CHECK_DESIGN) --source $(CHECK_SOURCE) $(CHECK_FOLDERS)
CHECK_OPENROAD := openroad -exit -no_init -threads 4
CHECK_STA := sta -exit -no_init -threads 4

# Registers that may stay unknown after reset. The held configuration copy
# has no reset by design. The AHB data-phase index takes haddr, which is free
# between transfers, and is used only with write_q.
CHECK_UNRESET := 'u_cfg.held_q*' 'u_regs.index_q*'

# Spare flip-flops, which only the layout has, are not registers of the
# design: their reset is tied active until an ECO uses them, and the
# spare-cell check holds their ties.
CHECK_SPARES := $(if $(filter rtl mixed synth,$(CHECK_VIEW)),,'spare_*')

.PHONY: check-all check-xcheck check-iso check-pass-time check-meander-loop check-scan-flush check-flat-timing check-utilization check-handoff \
  check-layout-targets check-spares

check-all: check-xcheck check-iso check-pass-time check-meander-loop check-scan-flush check-flat-timing check-utilization \
  check-layout-targets check-spares

check-xcheck:
	$(CHECK_SIM) xcheck --bench checks/xcheck.sv --top xcheck_tb --view $(CHECK_VIEW) --timeout 600 \
	  --registers --exclude $(CHECK_UNRESET) $(CHECK_SPARES)

# The isolation run takes about ten minutes on the placed netlists.
check-iso:
	$(CHECK_SIM) iso --bench checks/iso.sv --top iso_tb --view $(CHECK_VIEW) --timeout 36000 \
	  --registers --exclude $(CHECK_UNRESET) $(CHECK_SPARES) +case=random3

# Without CHECK_WORKLOAD_LOG the workload run is built and run here
CHECK_WORKLOAD_LOG ?=
check-pass-time:
	$(CHECK_PYTHON) checks/pass_time.py --design $(CHECK_DESIGN) --work $(CHECK_WORK)/pass_time $(CHECK_WORKLOAD_LOG)

check-meander-loop:
	$(CHECK_PYTHON) checks/meander_loop.py --design $(CHECK_DESIGN) --source $(CHECK_SOURCE) --work $(CHECK_WORK)/meander_loop

# Netlist checks read the flow's databases of this stage
CHECK_STAGE ?= 6_final

check-scan-flush:
	$(CHECK_PYTHON) checks/scan_flush.py --level gumweed_me --view $(CHECK_STAGE) $(CHECK_FOLDERS)

# me_core's setup before its ECO, its repair buffers and its window path
check-layout-targets:
	$(CHECK_PYTHON) checks/layout_targets.py --core-build $(CHECK_CORE_BUILD)

# Flat timing reads the final netlists and parasitics that the signoff
# command writes for each level. Each corner's two SPEF files are stitched
# into one flat file first, then timed one mode a session.
CHECK_FLAT_TOP ?= $(CHECK_TOP_SIGNOFF)
CHECK_FLAT_CORE ?= $(CHECK_CORE_SIGNOFF)
CHECK_FLAT_MODES ?= func me_off shift
CHECK_FLAT_CORNERS ?= slow fast
CHECK_SPEF_slow := slow_1p08V_125C
CHECK_SPEF_fast := fast_1p32V_m40C

check-flat-timing:
	@mkdir -p $(CHECK_WORK)/flat_timing
	@failed=0; \
	for corner in $(CHECK_FLAT_CORNERS); do \
	  spef=$$([ $$corner = slow ] && echo $(CHECK_SPEF_slow) || echo $(CHECK_SPEF_fast)); \
	  flat=$(CHECK_WORK)/flat_timing/$$corner.spef; \
	  stitch_log=$(CHECK_WORK)/flat_timing/stitch_$$corner.log; \
	  rm -f $$flat; \
	  if ! $(CHECK_PYTHON) checks/stitch_spef.py --instance u_core --output $$flat \
	      --top-netlist $(CHECK_FLAT_TOP)/layout/final.v --top-spef $(CHECK_FLAT_TOP)/parasitics/$$spef.spef \
	      --core-netlist $(CHECK_FLAT_CORE)/layout/final.v --core-spef $(CHECK_FLAT_CORE)/parasitics/$$spef.spef \
	      > $$stitch_log 2>&1; then \
	    echo "flat_timing FAIL: $$corner parasitics not stitched, no mode timed; $$(tail -n 1 $$stitch_log)"; \
	    failed=1; \
	    continue; \
	  fi; \
	  for mode in $(CHECK_FLAT_MODES); do \
	    log=$(CHECK_WORK)/flat_timing/$${mode}_$$corner.log; \
	    CHECK_TOP_NETLIST=$(CHECK_FLAT_TOP)/layout/final.v CHECK_CORE_NETLIST=$(CHECK_FLAT_CORE)/layout/final.v \
	    CHECK_SPEF=$$flat CHECK_SDC=constraints/gumweed_me_$$mode.sdc CHECK_CORNER=$$corner \
	      $(CHECK_STA) checks/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -h '^flat_timing ' $$log || echo "flat_timing FAIL: $$mode $$corner gave no verdict, see $$log"; \
	    if [ $$status -ne 0 ] || ! grep -q '^flat_timing PASS' $$log; then failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# Spare cells of each level's database of this stage against the plan of
# the level's spare stage
CHECK_SPARE_LEVELS ?= me_core gumweed_me

check-spares:
	@mkdir -p $(CHECK_WORK)/spares
	@failed=0; \
	for level in $(CHECK_SPARE_LEVELS); do \
	  build=$$([ $$level = me_core ] && echo $(CHECK_CORE_BUILD) || echo $(CHECK_TOP_BUILD)); \
	  log=$(CHECK_WORK)/spares/$${level}_$(CHECK_STAGE).log; \
	  CHECK_SPARE_LEVEL=$$level CHECK_SPARE_DB=$$build/$(CHECK_STAGE).odb CHECK_SPARE_PLAN=$$build/2_spares.csv \
	    $(CHECK_OPENROAD) checks/spare_cells.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -h '^\(PASS\|FAIL\)  ' $$log | sed "s/^/$$level $(CHECK_STAGE) /"; \
	  if [ $$status -eq 0 ] && grep -q '^SPARE CHECK PASS' $$log; then \
	    echo "spares PASS: $$level $(CHECK_STAGE)"; \
	  else \
	    echo "spares FAIL: $$level $(CHECK_STAGE), see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

check-utilization:
	@mkdir -p $(CHECK_WORK)
	@CHECK_TOP_ODB=$(CHECK_TOP_BUILD)/$(CHECK_STAGE).odb CHECK_PARTITION_ODB=$(CHECK_CORE_BUILD)/$(CHECK_STAGE).odb \
	  $(CHECK_OPENROAD) checks/utilization.tcl > $(CHECK_WORK)/utilization.log 2>&1; \
	status=$$?; \
	grep -h '^utilization ' $(CHECK_WORK)/utilization.log || echo "utilization FAIL: no verdict, see $(CHECK_WORK)/utilization.log"; \
	[ $$status -eq 0 ] && grep -q '^utilization PASS' $(CHECK_WORK)/utilization.log

# The hand-off views read back: pins of the LEF and Liberty against the
# netlist in one session, then the netlist timed with its SPEF and each
# mode's SDC against the top's signoff figures, one mode and corner a session,
# and last the Liberty model timed with each port-terms SDC against the same
# figures, in sta
CHECK_HANDOFF_REPORT ?= $(CHECK_TOP_SIGNOFF)/report.json
CHECK_HANDOFF_MODES ?= func me_off shift
CHECK_HANDOFF_PORT_CORNERS ?= slow typ fast
CHECK_HANDOFF_ASYNC := rst_core_n pwr_me_good pwr_me_iso

check-handoff:
	@mkdir -p $(CHECK_WORK)/handoff
	@failed=0; results=""; \
	run() { \
	  log=$(CHECK_WORK)/handoff/$$1.log; shift; \
	  env CHECK_HANDOFF_DIR=$(CHECK_HANDOFF_DIR) CHECK_CORE_VIEWS=$(CHECK_CORE_BUILD)/views "$$@" \
	    $$tool > $$log 2>&1; \
	  status=$$?; \
	  line=$$(grep -h '^handoff ' $$log | tail -n 1); \
	  echo "  $${line:-no verdict, see $$log}"; \
	  if [ $$status -ne 0 ] || ! echo "$$line" | grep -q '^handoff \(views\|timing\|ports\):'; then failed=$$((failed + 1)); fi; \
	}; \
	tool="$(CHECK_OPENROAD) checks/handoff.tcl"; \
	run views CHECK_PART=views CHECK_ASYNC_INPUTS="$(CHECK_HANDOFF_ASYNC)"; \
	for mode in $(CHECK_HANDOFF_MODES); do \
	  for corner in slow fast; do \
	    run $${mode}_$$corner CHECK_PART=timing CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SIGNOFF_REPORT=$(CHECK_HANDOFF_REPORT) CHECK_SIGNOFF_NAME=$(CHECK_TOP_CONFIG); \
	  done; \
	done; \
	tool="$(CHECK_STA) checks/handoff_ports.tcl"; \
	for mode in $(CHECK_HANDOFF_MODES); do \
	  for corner in $(CHECK_HANDOFF_PORT_CORNERS); do \
	    run $${mode}_$${corner}_ports CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SIGNOFF_REPORT=$(CHECK_HANDOFF_REPORT) CHECK_SIGNOFF_NAME=$(CHECK_TOP_CONFIG) \
	      CHECK_PORTS_WORK=$(CHECK_WORK)/handoff; \
	  done; \
	done; \
	sessions=$$((1 + (2 + $(words $(CHECK_HANDOFF_PORT_CORNERS))) * $(words $(CHECK_HANDOFF_MODES)))); \
	if [ $$failed -eq 0 ]; then \
	  echo "handoff PASS: $$sessions of $$sessions sessions, views of $(CHECK_HANDOFF_DIR) match the netlist, and the netlist and the Liberty model give the signoff figures within 10 ps"; \
	else \
	  echo "handoff FAIL: $$failed of $$sessions sessions failed, logs in $(CHECK_WORK)/handoff"; \
	  exit 1; \
	fi

# The port-terms cases of tests/cases/handoff: each spoils one SDC in a copy
# of the views, and check-handoff must fail on it with the reason given here.
# They need make handoff's views, so they run after a layout build, not in CI.
CHECK_HANDOFF_CASES := latency:'has no -min latency' pin:'names an object inside the block' mean:'output setup, output hold more'

.PHONY: check-handoff-cases
check-handoff-cases:
	@mkdir -p $(CHECK_WORK)/handoff_cases
	@failed=0; \
	for entry in $(CHECK_HANDOFF_CASES); do \
	  name=$${entry%%:*}; reason=$${entry#*:}; log=$(CHECK_WORK)/handoff_cases/$$name.log; \
	  views=$$(BAD_VIEWS_SOURCE=$(CHECK_HANDOFF_DIR) BAD_VIEWS_DIR=$(CHECK_WORK)/handoff_cases tests/cases/handoff/bad_views.sh $$name) || exit 1; \
	  if $(MAKE) --no-print-directory check-handoff CHECK_HANDOFF_DIR=$$views CHECK_WORK=$(CHECK_WORK)/handoff_cases/$$name > $$log 2>&1; then \
	    echo "  $$name: check-handoff passed"; failed=1; \
	  elif line=$$(grep -m 1 -- "$$reason" $$log); then \
	    echo "  $$name: $$(echo $$line | sed 's/^ *//')"; \
	  else \
	    echo "  $$name: check-handoff failed, but not for '$$reason' (see $$log)"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "handoff cases PASS: check-handoff failed on each bad copy for its reason"; else echo "handoff cases FAIL"; exit 1; fi

# The UPF read on the top's final netlist, with the kit's and me_core's
# masters from the database of the same build
CHECK_UPF_BUILD ?= build/gumweed_me
CHECK_UPF_NETLIST ?= $(CHECK_UPF_BUILD)/6_final.v
CHECK_UPF_DB ?= $(CHECK_UPF_BUILD)/6_final.odb
CHECK_UPF_FILE ?= flow/upf/gumweed_me.upf

.PHONY: check-upf
check-upf:
	@mkdir -p build/checks/upf
	@CHECK_UPF_FILE=$(CHECK_UPF_FILE) CHECK_UPF_NETLIST=$(CHECK_UPF_NETLIST) CHECK_UPF_DB=$(CHECK_UPF_DB) \
	  CHECK_UPF_WORK=build/checks/upf openroad -exit -no_init -threads 1 checks/upf.tcl > build/checks/upf/upf.log 2>&1; \
	status=$$?; \
	grep -h '^upf ' build/checks/upf/upf.log || echo "upf FAIL: no verdict, see build/checks/upf/upf.log"; \
	[ $$status -eq 0 ] && grep -q '^upf PASS' build/checks/upf/upf.log

# The hand-off LEF's outline, signal pins and TopMetal1 supply taps against the
# power baseline's hand-off LEF, whose footprint is release 1.2's
CHECK_FOOTPRINT_REF ?= tests/cases/footprint/baseline_gumweed_me.lef
CHECK_FOOTPRINT_NEW ?= build/handoff/gumweed_me.lef

.PHONY: check-footprint
check-footprint:
	@$(CHECK_PYTHON) checks/lef_footprint.py $(CHECK_FOOTPRINT_REF) $(CHECK_FOOTPRINT_NEW)

# Power of a signoff run by unit and cell group, its SRAM power against the
# bench's access counts, and the workload's block rows ranked for the power
# window. CHECK_POWER_REPORT names the run, for example a baseline's
# build/signoff/me_core/report.json, and CHECK_POWER_SOURCE the checkout
# whose RTL and bench gave it, for the access counts.
CHECK_POWER_REPORT ?= $(CHECK_CORE_SIGNOFF)/report.json
CHECK_POWER_SOURCE ?= .
CHECK_POWER_WORK ?= build/checks/power

# The ranking runs the RTL of CHECK_RANK_ROOT and measures the busiest rows
# and the quietest with the signoff power check on that checkout's final
# databases, about 5 minutes a level and row at 4 threads, CHECK_RANK_JOBS
# runs at once within CHECK_RANK_THREADS threads
CHECK_RANK_ROOT ?= .
CHECK_RANK_MEASURE ?= 6
CHECK_RANK_JOBS ?= 1
CHECK_RANK_THREADS ?= 4

.PHONY: check-power-breakdown power-breakdown check-macro-access power-rank-rows check-power-cases

check-power-breakdown power-breakdown:
	$(CHECK_PYTHON) checks/power_breakdown.py $(CHECK_POWER_REPORT) \
	  --out $(CHECK_POWER_WORK)/breakdown_$(notdir $(patsubst %/report.json,%,$(CHECK_POWER_REPORT))).tsv

check-macro-access:
	$(CHECK_PYTHON) checks/macro_access.py $(CHECK_POWER_REPORT) --source $(CHECK_POWER_SOURCE) \
	  --design $(CHECK_DESIGN) --work $(CHECK_POWER_WORK)/macro_access

power-rank-rows:
	$(CHECK_PYTHON) checks/rank_rows.py --design $(CHECK_DESIGN) --root $(CHECK_RANK_ROOT) \
	  --work $(CHECK_POWER_WORK)/rank_rows --measure $(CHECK_RANK_MEASURE) -j $(CHECK_RANK_JOBS) \
	  --threads $(CHECK_RANK_THREADS)

# Both power checks on their small cases and spoiled copies, in seconds
check-power-cases:
	tests/cases/power_breakdown/run_cases.sh $(CHECK_POWER_WORK)/breakdown_cases
	tests/cases/macro_access/run_cases.sh tests/cases/macro_access/small "" $(CHECK_POWER_WORK)/macro_access_cases

# The aligner's reads and issue kinds in every bench run, on the RTL
.PHONY: check-issue-kinds
check-issue-kinds:
	@$(CHECK_PYTHON) checks/issue_kinds.py --design $(CHECK_DESIGN) --work $(CHECK_WORK)/issue_kinds

# Antenna ratios with a stricter copy of the kit's antenna deck, in which a
# diode protects a gate only from the layer that joins it. It takes about 41
# minutes on the top.
CHECK_ANTENNA_GDS ?= $(CHECK_TOP_BUILD)/6_final.gds
CHECK_ANTENNA_TOP ?= gumweed_me
CHECK_ANTENNA_WORK ?= build/checks/antenna_strict/$(CHECK_ANTENNA_TOP)
CHECK_ANTENNA_TIMEOUT ?= 10800

.PHONY: check-antenna-strict check-antenna-strict-me_core check-antenna-cases
check-antenna-strict:
	@$(CHECK_PYTHON) checks/antenna_strict.py --gds $(CHECK_ANTENNA_GDS) --top $(CHECK_ANTENNA_TOP) \
	  --work $(CHECK_ANTENNA_WORK) --threads 4 --timeout $(CHECK_ANTENNA_TIMEOUT)

# The same on me_core's own GDS, whose nets to and from the SRAMs are all
# inside it
check-antenna-strict-me_core:
	@$(CHECK_PYTHON) checks/antenna_strict.py --gds $(CHECK_CORE_BUILD)/6_final.gds --top me_core \
	  --work build/checks/antenna_strict/me_core --threads 4 --timeout $(CHECK_ANTENNA_TIMEOUT)

check-antenna-cases:
	@tests/cases/antenna_strict/run_cases.sh
