# OWN CHECKS
# Targets of the specification that signoff does not measure. CHECK_DB is the database
# under test, and the clock-skew check needs one after clock tree synthesis. A SPEF beside
# it of the same name gives the parasitics for clock skew and idle power.
CHECK_DB       ?= $(A0_DIR)/final.odb
CHECK_SPEF     ?= $(wildcard $(basename $(CHECK_DB)).spef)
CHECK_STEPPING ?= A0
CHECKS := scan-shift four-state idle-gates clock-skew slvt-share hold-buffers outline idle-power

CHECK_COMMAND.scan-shift   = checks/scan_shift $(CHECK_DB)
CHECK_COMMAND.four-state   = checks/four_state
CHECK_COMMAND.idle-gates   = checks/idle_gates
CHECK_COMMAND.clock-skew   = checks/clock_skew.tcl $(CHECK_DB) $(CHECK_SPEF)
CHECK_COMMAND.slvt-share   = checks/slvt_share.tcl $(CHECK_DB)
CHECK_COMMAND.hold-buffers = checks/hold_buffers.tcl -stepping $(CHECK_STEPPING) $(CHECK_DB)
CHECK_COMMAND.outline      = checks/outline.tcl $(CHECK_DB)
CHECK_COMMAND.idle-power   = checks/idle_power $(CHECK_DB) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

.PHONY: checks checks-demo checks-b0 check-b0-disturbance check-demo-b0-disturbance \
  $(addprefix check-,$(CHECKS)) $(addprefix check-demo-,$(CHECKS))

$(addprefix check-,$(CHECKS)):
	$(CHECK_COMMAND.$(@:check-%=%))

# Every check runs, and the target fails if any of them failed.
checks:
	@failed=""; \
	$(foreach check,$(CHECKS),echo "== $(CHECK_COMMAND.$(check))"; \
	  $(CHECK_COMMAND.$(check)) || failed="$$failed $(check)";) \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# BAD INPUTS
# Each check must fail on its bad input, for the reason given. The inputs are made from
# CHECK_DEMO_DB under build/checks/demo.
CHECK_DEMO_DB ?= build/flow/8_detail_place.odb
DEMO_DIR      := build/checks/demo

# $(1) target, $(2) command that must fail, $(3) text that its output must hold
define expect_failure
	@mkdir -p $(DEMO_DIR)
	@if $(2) > $(DEMO_DIR)/$(1).log 2>&1; then \
	  tail -5 $(DEMO_DIR)/$(1).log; echo "$(1): the check passed its bad input"; exit 1; \
	fi; \
	grep -F "$(3)" $(DEMO_DIR)/$(1).log \
	  || { tail -5 $(DEMO_DIR)/$(1).log; echo "$(1): the check failed for another reason"; exit 1; }; \
	echo "$(1): fails on its bad input, as it must"
endef

checks-demo: $(addprefix check-demo-,$(CHECKS)) check-demo-b0-disturbance

check-demo-scan-shift:
	@mkdir -p $(DEMO_DIR)
	tests/cases/scan_shift_swapped_si.py $(CHECK_DEMO_DB) $(DEMO_DIR)/scan_shift_swapped_si.v
	$(call expect_failure,$@,checks/scan_shift --netlist $(DEMO_DIR)/scan_shift_swapped_si.v \
	  --build $(DEMO_DIR)/scan_shift,never repeats scan_in)

check-demo-four-state:
	tests/cases/four_state_lost_reset.py $(DEMO_DIR)/four_state_lost_reset
	$(call expect_failure,$@,checks/four_state --root $(DEMO_DIR)/four_state_lost_reset \
	  --build $(DEMO_DIR)/four_state,UNKNOWN cycle)

check-demo-idle-gates:
	tests/cases/idle_gates_port_open.py $(DEMO_DIR)/idle_gates_port_open
	$(call expect_failure,$@,checks/idle_gates --root $(DEMO_DIR)/idle_gates_port_open \
	  --build $(DEMO_DIR)/idle_gates,FAIL idle_gates: unit gates open in the idle window: port 6)

# The placed database has no clock tree, which the check must refuse.
check-demo-clock-skew:
	$(call expect_failure,$@,checks/clock_skew.tcl $(CHECK_DEMO_DB),no clock tree)

check-demo-slvt-share:
	@mkdir -p $(DEMO_DIR)
	tests/cases/slvt_share_swapped.tcl $(CHECK_DEMO_DB) $(DEMO_DIR)/slvt_share_swapped.odb
	$(call expect_failure,$@,checks/slvt_share.tcl $(DEMO_DIR)/slvt_share_swapped.odb,FAIL slvt_share)

check-demo-hold-buffers:
	@mkdir -p $(DEMO_DIR)
	tests/cases/hold_buffers_renamed.tcl $(CHECK_DEMO_DB) $(DEMO_DIR)/hold_buffers_renamed.odb 0.06
	$(call expect_failure,$@,checks/hold_buffers.tcl $(DEMO_DIR)/hold_buffers_renamed.odb,FAIL hold_buffers)

check-demo-outline:
	@mkdir -p $(DEMO_DIR)
	tests/cases/outline_tall_die.tcl $(CHECK_DEMO_DB) $(DEMO_DIR)/outline_tall_die.odb
	$(call expect_failure,$@,checks/outline.tcl $(DEMO_DIR)/outline_tall_die.odb,FAIL die aspect)

# The placed netlist already misses the idle target, so this only shows the figure rising
# further with 3,000 flops that toggle in every cycle.
check-demo-idle-power:
	@mkdir -p $(DEMO_DIR)
	tests/cases/idle_power_free_running.tcl $(CHECK_DEMO_DB) $(DEMO_DIR)/idle_power_free_running.odb 3000
	$(call expect_failure,$@,checks/idle_power $(DEMO_DIR)/idle_power_free_running.odb \
	  --build $(DEMO_DIR)/idle_power,FAIL idle_power: idle over workload)

# B0
# The B0 database against the A0 one that its ECO started from, and the other checks on
# the B0 database with its own hold-buffer limit.
B0_START_DB ?= $(A0_DIR)/final.odb
B0_DB       ?= build/flow/b0/final.odb

check-b0-disturbance:
	checks/b0_disturbance.tcl $(B0_START_DB) $(B0_DB)

checks-b0:
	@status=0; \
	echo "== checks/b0_disturbance.tcl $(B0_START_DB) $(B0_DB)"; \
	checks/b0_disturbance.tcl $(B0_START_DB) $(B0_DB) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DB=$(B0_DB) CHECK_STEPPING=B0 || status=1; \
	exit $$status

# One flop moved ten rows up, beyond the move limit.
check-demo-b0-disturbance:
	@mkdir -p $(DEMO_DIR)
	tests/cases/b0_disturbance_moved.tcl $(B0_START_DB) $(DEMO_DIR)/b0_disturbance_moved.odb
	$(call expect_failure,$@,checks/b0_disturbance.tcl $(B0_START_DB) $(DEMO_DIR)/b0_disturbance_moved.odb,FAIL b0_disturbance: largest move)
