# =============================================================================
# Makefile  Lazurite-CPS flow, checks and CI
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD   ?= build/lazurite
LANES   ?=
THREADS ?= 8
export BUILD LANES

OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS    := TMPDIR=/tmp yosys -c
SIGNOFF  := signoff run signoff/lazurite.toml

CONFIG := flow/config.tcl
SDC    := constraints/func.sdc
RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all synth floorplan pdn scan place cts design early check-floorplan check-floorplan-fault reset-xcheck ci clean FORCE

all: place

# -----------------------------------------------------------------------------
# Stage inputs by content
# -----------------------------------------------------------------------------

# A stage's .inputs file holds the hashes of all it reads and is rewritten
# only when they change, so a stage is redone for new content, not new dates
define inputs
$(BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(BUILD)
	@{ sha256sum $(2); echo "LANES=$(LANES)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run a stage with its log and run time
define run
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(BUILD)/$(1).log 2>&1 || { tail -40 $(BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1).time
endef

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

$(eval $(call inputs,synth,flow/synth.tcl $(CONFIG) design.json $(RTL)))
$(eval $(call inputs,floorplan,flow/floorplan.tcl $(CONFIG) $(BUILD)/synth.v))
$(eval $(call inputs,pdn,flow/pdn.tcl $(CONFIG) $(BUILD)/floorplan.odb))
$(eval $(call inputs,scan,flow/scan.tcl $(CONFIG) $(SDC) $(BUILD)/pdn.odb))
$(eval $(call inputs,place,flow/place.tcl $(CONFIG) $(SDC) $(BUILD)/scan.odb))
$(eval $(call inputs,cts,flow/cts.tcl $(CONFIG) $(SDC) $(BUILD)/place.odb))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run,synth,$(YOSYS) flow/synth.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/scan.odb: $(BUILD)/scan.inputs
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call run,place,$(OPENROAD) flow/place.tcl)

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
scan:      $(BUILD)/scan.odb
place:     $(BUILD)/place.odb
cts:       $(BUILD)/cts.odb

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

design:
	$(SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(BUILD)/scan.odb
	$(SIGNOFF) -j $(THREADS) --early $(BUILD)/scan.odb --out build/signoff/early

check-floorplan: $(BUILD)/scan.odb
	DATABASE=$(BUILD)/scan.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database whose u_buf1 faces away from its channel
check-floorplan-fault: $(BUILD)/scan.odb
	@mkdir -p $(BUILD)/fault
	$(OPENROAD) tests/floorplan_fault.tcl > $(BUILD)/fault/flip.log 2>&1
	@if DATABASE=$(BUILD)/fault/scan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/fault/check.log 2>&1; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; fi
	@grep "FAIL  orientation_u_buf1" $(BUILD)/fault/check.log

# No control output may be unknown after reset; the check must fail when
# one flop loses its reset
reset-xcheck: $(BUILD)/synth.v
	python3 scripts/reset_xcheck.py $(BUILD)/synth.v $(BUILD)/xcheck
	@if python3 scripts/reset_xcheck.py $(BUILD)/synth.v $(BUILD)/xcheck_fault --fault > $(BUILD)/xcheck_fault.log 2>&1; then \
	  echo "reset_xcheck passed a flop without reset"; exit 1; fi

ci: design check-floorplan check-floorplan-fault reset-xcheck early

clean:
	rm -rf $(BUILD)

FORCE:
