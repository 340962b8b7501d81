include tools/tools.mk

BUILD ?= build/pfs
RTL_DIR ?= rtl
THREADS ?= 8
CHANNELS ?= 16
UTILIZATION ?= 0.44
SYNTH_MARGIN ?= 1.0
SYNTH_EFFORT ?= medium
PLACE_SEED ?=
PYTHON_EXE ?= python3
SIGNOFF_FLAGS ?=
ECO_EDIT ?=
METAL_ECO := $(and $(ECO_START),$(ECO_EDIT))
SIM_DIR ?= build/sim
SCAN_NETLIST ?= $(SIM_DIR)/placed.v

KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM_VIEW := $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF := $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
FUNC_SDC := constraints/pfs_func.sdc
SHIFT_SDC := constraints/pfs_shift.sdc
PLATFORM := $(FLOW_HOME)/platforms/sky130hd

export PFS_THREADS := $(THREADS)
export PFS_CHANNELS := $(CHANNELS)
export PFS_UTILIZATION := $(UTILIZATION)
export PFS_SYNTH_MARGIN := $(SYNTH_MARGIN)
export PFS_SYNTH_EFFORT := $(SYNTH_EFFORT)
export PFS_PLACE_SEED := $(PLACE_SEED)
export PFS_SRAM_LIB := $(abspath $(BUILD))/sram.lib
export PFS_SRAM_LEF := $(abspath $(BUILD))/sram.lef
export PFS_NETLIST := $(abspath $(BUILD))/synth.v
export PFS_SDC := $(abspath $(FUNC_SDC))
export PFS_SHIFT_SDC := $(abspath $(SHIFT_SDC))
export PFS_RESULTS := $(abspath $(BUILD))
export PFS_HANDOFF := $(abspath $(BUILD))/handoff

.PHONY: all signoff synth floorplan place picture check equivalence scan-shift scan-capture xcheck zero-count fold-bounds bench-8 bad-inputs versions clean
.PHONY: cts grt route hold eco final gds handoff rules clock-report spare-reach picture-routed
all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/routed.odb
hold: $(BUILD)/held.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final/pfs.odb
gds: $(BUILD)/final/pfs.gds
handoff: $(BUILD)/handoff.done

# content stamps
# a stamp is rewritten only when the checksums of its inputs change, so a stage is redone
# when what it reads changes and not when a file is merely touched or rebuilt alike
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(BUILD)/sram.stamp: FORCE
	$(call stamp,$(SRAM_VIEW) $(SRAM_LEF))

$(BUILD)/synth.stamp: FORCE $(BUILD)/sram.lib
	$(call stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(BUILD)/sram.lib,CHANNELS=$(CHANNELS) MARGIN=$(SYNTH_MARGIN) EFFORT=$(SYNTH_EFFORT))

$(BUILD)/floorplan.stamp: FORCE $(BUILD)/synth.v $(BUILD)/sram.lef
	$(call stamp,$(BUILD)/synth.v $(BUILD)/sram.lef flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl)

$(BUILD)/place.stamp: FORCE $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.odb $(FUNC_SDC) flow/place.tcl flow/padding.tcl flow/chains.tcl flow/spares.tcl flow/spare_mix.tcl,SEED=$(PLACE_SEED))

# every stage after placement reads both modes at both corners
STAGE_COMMON := $(FUNC_SDC) $(SHIFT_SDC) flow/load.tcl flow/padding.tcl flow/slack.tcl

$(BUILD)/cts.stamp: FORCE $(BUILD)/placed.odb
	$(call stamp,$(BUILD)/placed.odb $(STAGE_COMMON) flow/cts.tcl flow/clock_tree.tcl flow/clock_rules.tcl)

$(BUILD)/grt.stamp: FORCE $(BUILD)/cts.odb
	$(call stamp,$(BUILD)/cts.odb $(STAGE_COMMON) flow/global_route.tcl)

$(BUILD)/route.stamp: FORCE $(BUILD)/grt.odb
	$(call stamp,$(BUILD)/grt.odb $(STAGE_COMMON) flow/route.tcl $(PFS_TRUNK_LAYERS))

$(BUILD)/hold.stamp: FORCE $(BUILD)/routed.odb
	$(call stamp,$(BUILD)/routed.odb $(STAGE_COMMON) flow/hold.tcl $(PFS_TRUNK_LAYERS))

ifndef ECO_START
$(BUILD)/eco.stamp: FORCE $(BUILD)/held.odb
	$(call stamp,$(BUILD)/held.odb $(STAGE_COMMON) flow/eco.tcl flow/clock_trunks.tcl $(PFS_TRUNK_LAYERS))
endif

$(BUILD)/final.stamp: FORCE $(BUILD)/eco.odb
	$(call stamp,$(BUILD)/eco.odb $(STAGE_COMMON) flow/final.tcl)

$(BUILD)/gds.stamp: FORCE $(BUILD)/final/pfs.odb
	$(call stamp,$(BUILD)/final/pfs.def flow/gds.py)

$(BUILD)/handoff.stamp: FORCE $(BUILD)/final/pfs.gds
	$(call stamp,$(BUILD)/final/pfs.odb $(BUILD)/final/pfs.gds $(STAGE_COMMON) flow/handoff.tcl flow/abstract.tcl flow/timing_model.tcl \
		tests/product_rules.tcl tests/scan_chains.py flow/clock_trunks.tcl,$(MODEL_VIEWS))

# sram view without the 0.04 ns pin limit
$(BUILD)/sram.lib: $(BUILD)/sram.stamp
	sed -e '/max_transition *: *0\.04 *;/d' $(SRAM_VIEW) > $@

# memory abstract with a gate area on each input pin
# the kit's abstract gives none, so that the router's antenna check and repair would not count
# the gates behind the pins; 0.06 um2 is taken for each, the gate of a small input buffer
$(BUILD)/sram.lef: $(BUILD)/sram.stamp
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $(SRAM_LEF) > $@.new
	test $$(grep -c ANTENNAGATEAREA $@.new) -eq $$(grep -c 'DIRECTION INPUT' $(SRAM_LEF)) \
		|| { echo "$(SRAM_LEF): not every input pin took a gate area"; exit 1; }
	mv $@.new $@

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(synthesize) $(abspath $@) $(FUNC_SDC) $(THREADS) $(RTL) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(layout) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)

$(BUILD)/placed.odb: $(BUILD)/place.stamp
	$(layout) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(layout) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; exit 1)

$(BUILD)/grt.odb: $(BUILD)/grt.stamp
	$(layout) flow/global_route.tcl > $(BUILD)/grt.log 2>&1 || (tail -20 $(BUILD)/grt.log; exit 1)

$(BUILD)/routed.odb: $(BUILD)/route.stamp
	$(layout) flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; exit 1)

$(BUILD)/held.odb: $(BUILD)/hold.stamp
	$(layout) flow/hold.tcl > $(BUILD)/hold.log 2>&1 || (tail -20 $(BUILD)/hold.log; exit 1)

ifndef ECO_START
$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(layout) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -20 $(BUILD)/eco.log; exit 1)
endif

ifndef METAL_ECO
$(BUILD)/final/pfs.odb: $(BUILD)/final.stamp
	$(layout) flow/final.tcl > $(BUILD)/final.log 2>&1 || (tail -20 $(BUILD)/final.log; exit 1)
endif

$(BUILD)/final/pfs.gds: $(BUILD)/gds.stamp
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final/pfs.def $@ $(PLATFORM)/sky130hd.lyt > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)

# functional ECO
# a functional ECO is made on the routed database of a release, which the stages above rebuild
# from the unchanged RTL and scripts. Its RTL and bench changes are patches, applied to copies in
# the ECO's build folder, and its stages run in a make of their own on that folder, with ECO_START
# naming the start's build; from its routed database on, the stages above serve both. An ECO names
# its patches, its edit file (a metal-only ECO) and the sign-off configuration that freezes the
# start; none is set here. The start's DEF SHA-256 defaults to release 1.7's final DEF. Release
# 1.6's, the lost-request flag on release 1.5's final database, are kept as a record in
# eco/release-1.6 and build from the commit that the README names
ECO ?= build/eco
ECO_PATCHES ?=
ECO_START_SHA256 ?= 52c3d9006b2204ba1286c233d2778a7589281cdf2509fbeb7bf29282e119e6c3
ECO_CONFIG ?=
ECO_SIGNOFF_OUT ?= build/signoff/pfs-eco
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) RTL_DIR=$(ECO)/rtl TB_DIR=$(ECO)/tb DESIGN_JSON=$(ECO)/design.json \
	SIM_DIR=$(ECO)/sim SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) ECO_START=$(BUILD) ECO_EDIT=$(ECO_EDIT)
.PHONY: eco-build eco-sources eco-start eco-signoff

MODEL := $(sort $(wildcard model/*.py) model/README.rst)

$(ECO)/sources.stamp: FORCE
	$(if $(ECO_PATCHES),,$(error no ECO patch given: set ECO_PATCHES))
	$(call stamp,$(RTL) $(wildcard tb/*) $(MODEL) $(DESIGN_JSON) $(ECO_PATCHES))

# the copies, and a design description that names them
# the patches may change the design description too, so its paths are rewritten after them; the
# model's tests find the committed golden files beside the copy through a link
$(ECO)/sources.done: $(ECO)/sources.stamp
	rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/model $(ECO)/tests
	mkdir -p $(ECO)/rtl $(ECO)/tb $(ECO)/model
	cp $(RTL) $(ECO)/rtl/
	cp tb/* $(ECO)/tb/
	cp $(MODEL) $(ECO)/model/
	cp $(DESIGN_JSON) $(ECO)/design.json
	ln -sfn $(abspath tests) $(ECO)/tests
	for patch in $(ECO_PATCHES); do patch -d $(ECO) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(ECO)/rtl/|g; s|"tb/|"$(ECO)/tb/|g; s|"model/|"$(ECO)/model/|g' $(ECO)/design.json
	touch $@

eco-sources: $(ECO)/sources.done

# the start must be the release's layout to the bit
eco-start: $(BUILD)/final/pfs.odb
	$(if $(ECO_START_SHA256),,$(error no start DEF SHA-256 given: set ECO_START_SHA256))
	@echo "$(ECO_START_SHA256)  $(BUILD)/final/pfs.def" | sha256sum --check --quiet \
		|| { echo "eco: the start DEF does not have SHA-256 $(ECO_START_SHA256)"; exit 1; }
	@echo "eco: start DEF $(BUILD)/final/pfs.def has SHA-256 $(ECO_START_SHA256)"

eco-build: eco-start eco-sources
	$(ECO_MAKE) $(ECO)/sram.lef $(ECO)/synth.v $(ECO)/final/pfs.gds $(ECO)/handoff.done

# the sign-off of the ECO on its own configuration
eco-signoff: eco-build
	$(if $(ECO_CONFIG),,$(error no ECO sign-off configuration given: set ECO_CONFIG))
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# any other target on the ECO's build and sources, such as eco-power or eco-picture-routed
eco-%: eco-sources
	$(ECO_MAKE) $*

# metal-only ECO
# with an edit file the ECO's final database is the start's, with the spares that the file names
# connected by eco/metal.tcl; with none, the functional stages below place new cells
ifdef METAL_ECO
$(BUILD)/metal.stamp: FORCE $(BUILD)/sram.lib
	$(call stamp,$(ECO_START)/final/pfs.def $(ECO_EDIT) $(STAGE_COMMON) eco/metal.tcl flow/clock_trunks.tcl)

$(BUILD)/final/pfs.odb: $(BUILD)/metal.stamp
	PFS_METAL_START=$(abspath $(ECO_START))/final/pfs.odb PFS_METAL_EDIT=$(abspath $(ECO_EDIT)) PFS_RESULTS=$(abspath $(BUILD)) \
		PFS_METAL_CASE= PFS_FLOW=$(abspath flow) $(layout) eco/metal.tcl > $(BUILD)/metal.log 2>&1 || (tail -20 $(BUILD)/metal.log; exit 1)
endif

ifdef ECO_START
ifndef METAL_ECO
$(BUILD)/patch.stamp: FORCE $(BUILD)/synth.v
	$(call stamp,$(ECO_START)/final/pfs.v $(BUILD)/synth.v eco/patch.py eco/netlist.py)

$(BUILD)/patch.tcl: $(BUILD)/patch.stamp
	python3 eco/patch.py $(ECO_START)/final/pfs.v $(BUILD)/synth.v $@ --liberty $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--liberty $(BUILD)/sram.lib --inserted 'scan_out*' > $(BUILD)/patch.log 2>&1 || (tail -20 $(BUILD)/patch.log; exit 1)
	@grep '^patch: [0-9]* registers' $(BUILD)/patch.log

$(BUILD)/apply.stamp: FORCE $(BUILD)/patch.tcl $(BUILD)/sram.lib
	$(call stamp,$(ECO_START)/final/pfs.odb $(BUILD)/patch.tcl $(STAGE_COMMON) eco/apply.tcl)

$(BUILD)/eco_placed.odb: $(BUILD)/apply.stamp
	PFS_ECO_START=$(abspath $(ECO_START))/final/pfs.odb PFS_ECO_PATCH=$(abspath $(BUILD))/patch.tcl PFS_FLOW=$(abspath flow) \
		$(layout) eco/apply.tcl > $(BUILD)/apply.log 2>&1 || (tail -20 $(BUILD)/apply.log; exit 1)

$(BUILD)/eco.stamp: FORCE $(BUILD)/eco_placed.odb
	$(call stamp,$(BUILD)/eco_placed.odb $(BUILD)/eco_nets.txt $(STAGE_COMMON) eco/route.tcl flow/clock_trunks.tcl)

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	PFS_FLOW=$(abspath flow) $(layout) eco/route.tcl > $(BUILD)/eco.log 2>&1 || (tail -20 $(BUILD)/eco.log; exit 1)
endif
endif

# hand-off views
# each timing model is written in a session of its own, from constraints without the driving
# cells, which would otherwise count into every arc of the model, and reads the parasitics of
# its own corner's extraction rules; a view is given as mode:corner:rules
HANDOFF := $(BUILD)/handoff
MODEL_VIEWS := func:ss_100C_1v60:rcmax func:ff_n40C_1v95:rcmin shift:ss_100C_1v60:rcmax shift:ff_n40C_1v95:rcmin
$(BUILD)/handoff.done: $(BUILD)/handoff.stamp
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(BUILD)/final/pfs.gds $(HANDOFF)/pfs.gds
	$(layout) flow/handoff.tcl > $(BUILD)/handoff.log 2>&1 || (tail -20 $(BUILD)/handoff.log; exit 1)
	python3 tests/scan_chains.py $(HANDOFF)/pfs.v $(BUILD)/handoff_chains.f $(HANDOFF)/pfs_scan_order.csv > $(BUILD)/handoff_chains.log 2>&1 \
		|| (cat $(BUILD)/handoff_chains.log; exit 1)
	sed -e '/^set_driving_cell/d' $(FUNC_SDC) > $(BUILD)/model_func.sdc
	sed -e '/^set_driving_cell/d' $(SHIFT_SDC) > $(BUILD)/model_shift.sdc
	for view in $(MODEL_VIEWS); do \
		set -- $$(echo $$view | tr : ' '); \
		PFS_MODEL_MODE=$$1 PFS_MODEL_CORNER=$$2 PFS_MODEL_SDC=$(abspath $(BUILD))/model_$$1.sdc \
			PFS_MODEL_SPEF=$(abspath $(HANDOFF))/pfs_$$3.spef $(layout) flow/timing_model.tcl \
			> $(BUILD)/model_$$1_$$2.log 2>&1 || { tail -20 $(BUILD)/model_$$1_$$2.log; exit 1; }; \
	done
	PFS_RULES_DB=$(abspath $(BUILD))/final/pfs.odb $(layout) tests/product_rules.tcl > $(HANDOFF)/product_rules.rpt \
		|| { tail -20 $(HANDOFF)/product_rules.rpt; exit 1; }
	touch $@

# product rules and clock targets on the routed database, with a file of tests/cases as CASE
# spoiling it first
rules: $(BUILD)/final/pfs.odb
	PFS_RULES_DB=$(abspath $(BUILD))/final/pfs.odb PFS_RULES_CASE=$(CASE) $(layout) tests/product_rules.tcl

clock-report: $(BUILD)/final/pfs.odb
	PFS_CLOCK_DB=$(abspath $(BUILD))/final/pfs.odb PFS_CLOCK_CASE=$(CASE) $(layout) tests/clock_report.tcl

# spare groups whole and tied off, and the distance from every logic cell to the nearest group, on
# the routed database or with SPARE_AT=placed on the placed one, with a file of tests/cases as CASE
# spoiling it first; on a metal-only ECO the spares that it used, which SPARE_USED lists, may have
# left their tie nets
SPARE_AT ?= final
SPARE_DB := $(if $(filter placed,$(SPARE_AT)),$(BUILD)/placed.odb,$(BUILD)/final/pfs.odb)
SPARE_USED ?= $(if $(METAL_ECO),$(BUILD)/eco_cells.txt)
spare-reach: $(SPARE_DB)
	PFS_SPARE_DB=$(abspath $(SPARE_DB)) PFS_SPARE_CASE=$(CASE) PFS_SPARE_USED=$(if $(SPARE_USED),$(abspath $(SPARE_USED))) \
		$(layout) tests/spare_reach.tcl

# the whole sign-off from the committed files: the layout rebuilt to GDS and its hand-off views, the
# sign-off command on the product's configuration, then the project's own reports on the final
# database, netlist and RTL. Every step runs, and any failure fails the target
SLOW_PERIOD_NS ?= 12.8
.PHONY: bench-slow
signoff: $(BUILD)/sram.lef $(BUILD)/final/pfs.gds $(BUILD)/handoff.done
	@failed=""; \
	signoff run signoff/pfs.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory rules || failed="$$failed rules"; \
	$(MAKE) --no-print-directory clock-report || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/final/pfs.v || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory scan-capture SCAN_NETLIST=$(BUILD)/final/pfs.v || failed="$$failed scan-capture"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory zero-count || failed="$$failed zero-count"; \
	$(MAKE) --no-print-directory fold-bounds || failed="$$failed fold-bounds"; \
	$(MAKE) --no-print-directory bench-8 || failed="$$failed bench-8"; \
	$(MAKE) --no-print-directory bench-slow || failed="$$failed bench-slow"; \
	$(MAKE) --no-print-directory sync-random || failed="$$failed sync-random"; \
	$(MAKE) --no-print-directory spare-reach || failed="$$failed spare-reach"; \
	$(MAKE) --no-print-directory density || failed="$$failed density"; \
	$(MAKE) --no-print-directory clear-order || failed="$$failed clear-order"; \
	$(MAKE) --no-print-directory sram-margin || failed="$$failed sram-margin"; \
	$(MAKE) --no-print-directory proofs || failed="$$failed proofs"; \
	$(MAKE) --no-print-directory bad-inputs || failed="$$failed bad-inputs"; \
	$(MAKE) --no-print-directory final-cases || failed="$$failed final-cases"; \
	if [ -n "$$failed" ]; then echo "signoff target: failed:$$failed"; exit 1; fi; \
	echo "signoff target: all steps pass"

# worst paths on the sign-off's extracted parasitics: the func mode's setup at ss and hold at ff,
# and the paths from scan_en in the shift mode, each as a report and a table of its parts with the
# endpoints below zero and below -5% of the period counted by unit; with PATHS_AT=placed they are
# read on the placed database, by the placement's estimate with ideal clocks
SIGNOFF_OUT ?= build/signoff/pfs
PATHS_AT ?= final
PATHS := $(BUILD)/paths$(if $(filter placed,$(PATHS_AT)),_placed)
PATHS_DB := $(if $(filter placed,$(PATHS_AT)),$(BUILD)/placed.odb,$(BUILD)/final/pfs.odb)
period_of = $(shell sed -n 's/^create_clock -name $(2) -period \([0-9.]*\) .*/\1/p' $(1))
paths_run = PFS_PATHS_CORNER=$(2) PFS_PATHS_SDC=$(abspath $(3)) PFS_PATHS_REPORT=$(abspath $(PATHS))/$(1).rpt \
	PFS_PATHS_DB=$(abspath $(PATHS_DB)) \
	PFS_PATHS_SPEF=$(if $(filter placed,$(PATHS_AT)),,$(abspath $(SIGNOFF_OUT))/parasitics/$(2).spef) $(4) \
	$(layout) flow/worst_paths.tcl > $(PATHS)/$(1).log 2>&1 || { tail -20 $(PATHS)/$(1).log; exit 1; }; \
	python3 flow/path_table.py $(PATHS)/$(1).rpt 20 $(PATHS)/$(1)_ends.rpt $(call period_of,$(3),sclk) > $(PATHS)/$(1).txt
.PHONY: paths
paths: $(PATHS_DB)
	@mkdir -p $(PATHS)
	$(call paths_run,func_setup_ss,ss_100C_1v60,$(FUNC_SDC))
	$(call paths_run,func_hold_ff,ff_n40C_1v95,$(FUNC_SDC))
	$(call paths_run,scan_en_setup_ss,ss_100C_1v60,$(SHIFT_SDC),PFS_PATHS_FROM=scan_en)
	$(call paths_run,scan_en_hold_ff,ff_n40C_1v95,$(SHIFT_SDC),PFS_PATHS_FROM=scan_en)
	@head -3 $(PATHS)/*.txt

# worst path through each new cell and each routed net of the ECO, in the func mode's setup at ss
# and hold at ff, on the sign-off's extracted parasitics, with each net's driver, loads and length
.PHONY: new-paths
new_paths_run = PFS_PATHS_CORNER=$(2) PFS_PATHS_SDC=$(abspath $(FUNC_SDC)) PFS_PATHS_REPORT=$(abspath $(PATHS))/$(1).txt \
	PFS_PATHS_DB=$(abspath $(BUILD))/final/pfs.odb PFS_PATHS_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$(2).spef \
	PFS_ECO_CELLS=$(abspath $(BUILD))/eco_cells.txt PFS_ECO_NETS=$(abspath $(BUILD))/eco_nets.txt \
	PFS_NETS_REPORT=$(abspath $(PATHS))/$(1)_nets.csv $(layout) eco/new_paths.tcl > $(PATHS)/$(1).log 2>&1 \
	|| { tail -20 $(PATHS)/$(1).log; exit 1; }; grep '^new paths:' $(PATHS)/$(1).log
new-paths: $(BUILD)/final/pfs.odb
	@mkdir -p $(PATHS)
	$(call new_paths_run,new_setup_ss,ss_100C_1v60)
	$(call new_paths_run,new_hold_ff,ff_n40C_1v95)

# supply drop with the met5 straps fed only at their ends on the block's edges, as the chip can
# feed them; the feed points are written into the second sign-off configuration first
EDGE_OUT ?= build/signoff/pfs-edge
.PHONY: edge-ir
edge-ir: $(BUILD)/final/pfs.odb
	PFS_EDGE_SOURCES=$(abspath signoff/pfs-edge.toml) $(layout) flow/edge_sources.tcl > $(BUILD)/edge_sources.log 2>&1 \
		|| { tail -20 $(BUILD)/edge_sources.log; exit 1; }
	signoff run signoff/pfs-edge.toml --only ir -v --out $(EDGE_OUT)

# power of the final layout at the typical corner, with the activity of the bench's workload run
# in its netlist at an sclk period of POWER_PERIOD_NS, which the constraints read here take too;
# POWER_ACTIVITY may name another activity file, which is then read in place of the run's, and
# POWER_SPEF parasitics in place of the extraction
POWER_DIR ?= $(BUILD)/power
POWER_NETLIST := $(BUILD)/final/pfs.v
POWER_RUN := $(POWER_DIR)/workload.saif
POWER_ACTIVITY ?= $(POWER_RUN)
POWER_SCOPE ?= bench_verdict_tb/bench/dut
POWER_FROM_NS ?= 12000
POWER_SPEF ?=
POWER_PERIOD_NS ?= 10.0
power_env = PFS_POWER_DB=$(abspath $(BUILD))/final/pfs.odb PFS_POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) \
	PFS_SDC=$(abspath $(POWER_DIR))/power.sdc \
	PFS_POWER_SCOPE=$(POWER_SCOPE) PFS_POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) \
	PFS_POWER_TABLE=$(abspath $(POWER_DIR))/power.tsv
.PHONY: power
power:
	@mkdir -p $(POWER_DIR)
	$(if $(filter $(POWER_RUN),$(POWER_ACTIVITY)),$(power_activity))
	sed -e 's/^\(create_clock -name sclk -period \)[0-9.]* /\1$(POWER_PERIOD_NS) /' $(FUNC_SDC) > $(POWER_DIR)/power.sdc
	grep -q '^create_clock -name sclk -period $(POWER_PERIOD_NS) ' $(POWER_DIR)/power.sdc
	$(power_env) $(layout) flow/power.tcl > $(POWER_DIR)/power.log 2>&1 \
		|| { grep -E '^(Error|\[ERROR)' $(POWER_DIR)/power.log || tail -20 $(POWER_DIR)/power.log; exit 1; }
	@grep '^power:' $(POWER_DIR)/power.log
	python3 flow/power_table.py $(POWER_DIR)/power.tsv $(POWER_DIR)/power.txt

picture-routed: $(BUILD)/final/pfs.png
$(BUILD)/final/pfs.png: $(BUILD)/final/pfs.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(BUILD)/final/pfs.def $@ $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
		$(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# the region of the ECO's new cells in the final layout, the new cells in red
.PHONY: picture-eco
picture-eco: $(BUILD)/final/eco.png
$(BUILD)/final/eco.png: $(BUILD)/final/pfs.odb eco/picture.py
	$(PYTHON_EXE) eco/picture.py $(BUILD)/final/pfs.def $(BUILD)/eco_cells.txt $@ $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
		$(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(BUILD)/placed.def $@ $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		$(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# a file of tests/cases given as CASE spoils the design first, and the check must then fail
check: $(BUILD)/placed.odb
	PFS_CHECK_DB=$(abspath $(BUILD))/placed.odb PFS_CHECK_CASE=$(CASE) $(layout) tests/check_floorplan.tcl

# the placed netlist against the RTL, with a file of tests/cases as CASE spoiling the netlist first
equivalence: $(BUILD)/placed.odb
	$(prove_equivalence)

# every scan chain of the netlist flushed in the simulator, with a file of tests/cases as CASE
# spoiling a copy of the netlist first
scan-shift: $(SCAN_NETLIST)
	$(scan_shift)

# one capture edge of a single clock on each case of tests/cases/scan_capture_*.txt, loaded and
# unloaded through the chains of the netlist and compared with the synthesized netlist, with a
# file of tests/cases as CASE spoiling a copy of the netlist first; on a metal-only ECO the spare
# flops that SCAN_RENAMES pairs with registers of the patched RTL are compared as those
SCAN_RENAMES ?= $(if $(METAL_ECO),$(BUILD)/eco_registers.txt)
scan-capture: $(SCAN_NETLIST)
	$(scan_capture)

$(SIM_DIR)/placed.v: $(BUILD)/placed.odb tools/placed_netlist.tcl
	@mkdir -p $(dir $@)
	PFS_PLACED_NETLIST=$(abspath $@) $(layout) tools/placed_netlist.tcl > $(SIM_DIR)/netlist.log 2>&1 || (tail -20 $(SIM_DIR)/netlist.log; exit 1)

# control outputs of the RTL known from reset on, with a sed script of tests/cases as CASE
# spoiling a copy of the RTL first
xcheck:
	$(check_unknowns)

# saturation of the zero pair count in the RTL, at the ports, with a sed script of tests/cases as
# CASE spoiling a copy of the RTL first
zero-count:
	$(check_zero_count)

# clamp flags of the fold at its bounds exactly, at the ports, with a sed script of tests/cases as
# CASE spoiling a copy of the RTL first
fold-bounds:
	$(check_fold_bounds)

# the bench's runs at 8 channels on a copy of the RTL, which a sed script of tests/cases given as
# CASE spoils first; BENCH_8_PERIOD_NS sets the sclk period of every run in place of its own
BENCH_8_PERIOD_NS ?=
bench-8:
	$(call check_bench,8,$(BENCH_8_PERIOD_NS))

# the bench's runs at 16 channels with sclk at the 78.125 MHz grade's period, on a copy of the RTL
# that a sed script of tests/cases given as CASE spoils first
bench-slow:
	$(call check_bench,16,$(SLOW_PERIOD_NS))

# the bench's reset and crossing runs at 8 channels with synchronizers whose first stage may resolve
# a cycle late, for each seed, window and sclk period, on a copy of the RTL that a sed script of
# tests/cases given as CASE spoils first; SYNC_MISSES lists the runs expected to miss
SYNC_TESTS ?= reset_requests srst hrst commit arm_count
SYNC_PERIODS ?= 10.0 12.8
SYNC_SEEDS ?= 1 2 3 4
SYNC_WINDOWS ?= any 2.0
SYNC_PLUSARGS ?=

# listed misses of the runs above
# where u_sclear_sync resolves a cycle late, host_in_ready falls at the third hclk edge after srst_n falls
# and a status request taken at that edge is dropped, where the interface gives the second edge for both
# (runs srst and reset_requests)
SYNC_MISSES ?= srst_p10.0_wany_s1 srst_p10.0_wany_s2 srst_p10.0_wany_s3 srst_p10.0_wany_s4 srst_p10.0_w2.0_s4 \
	srst_p12.8_wany_s1 srst_p12.8_wany_s2 srst_p12.8_wany_s3 srst_p12.8_wany_s4 srst_p12.8_w2.0_s2 srst_p12.8_w2.0_s3 \
	srst_p12.8_w2.0_s4 reset_requests_p10.0_wany_s1 reset_requests_p10.0_wany_s2 \
	reset_requests_p10.0_wany_s3 reset_requests_p10.0_wany_s4 reset_requests_p10.0_w2.0_s4 reset_requests_p12.8_wany_s1 \
	reset_requests_p12.8_wany_s2 reset_requests_p12.8_wany_s3 reset_requests_p12.8_wany_s4
.PHONY: sync-random
sync-random:
	$(call check_sync_random,$(SYNC_TESTS),$(SYNC_PERIODS),$(SYNC_SEEDS),$(SYNC_WINDOWS),$(SYNC_PLUSARGS),$(SYNC_MISSES))

# spoiled constraints, floorplans, netlists and RTL, each of which must be refused by its check
bad-inputs: $(BUILD)/placed.odb
	LAYOUT="$(layout)" tests/run_bad_inputs.sh $(BUILD)

# the order in which each reset's clear and the pointer and count bits that it blocks reach their
# first synchronizer stages on the final layout, at ss with maximum RC and at ff with minimum RC, each
# in a session of its own; a tcl file of tests/cases given as CASE spoils the timing first
CLEAR_VIEWS := ss_100C_1v60:rcmax ff_n40C_1v95:rcmin
CLEAR_DIR ?= $(BUILD)/clear_order
.PHONY: clear-order
clear-order: $(BUILD)/handoff.done
	@rm -rf $(CLEAR_DIR) && mkdir -p $(CLEAR_DIR); status=0; \
	for view in $(CLEAR_VIEWS); do \
		set -- $$(echo $$view | tr : ' '); log=$(CLEAR_DIR)/$$1.log; \
		PFS_CLEAR_CORNER=$$1 PFS_CLEAR_DB=$(abspath $(BUILD))/final/pfs.odb PFS_CLEAR_SPEF=$(abspath $(HANDOFF))/pfs_$$2.spef \
			PFS_CLEAR_CASE=$(if $(CASE),$(abspath $(CASE))) $(layout) tests/clear_order.tcl > $$log 2>&1 || status=1; \
		grep -q "^clear order $$1: pass$$" $$log || status=1; \
		grep '^clear order' $$log || tail -5 $$log; \
	done; \
	echo "clear-order: $$([ $$status = 0 ] && echo pass || echo FAIL)"; exit $$status

# the kit's clear-area density deck on the final GDS, with a python script of tests/cases as CASE
# writing a spoiled copy of the GDS first
.PHONY: density
DENSITY_DIR ?= $(BUILD)/density
density: $(BUILD)/final/pfs.gds
	PYTHON_EXE=$(PYTHON_EXE) tests/run_density.sh $(BUILD) $(DENSITY_DIR) $(CASE)

# spoiled inputs that need the final database: the metal-only ECO's edits and checks, the
# capture test on the gates' copies and the density deck on a spoiled GDS
final-cases: $(BUILD)/final/pfs.odb
	LAYOUT="$(layout)" tests/run_final_cases.sh $(BUILD)

# proofs that survivors of the mutant check change no output; each spoiled copy must fail on the
# compared outputs, so an undecided or passing spoiled proof fails the target
PROOFS := $(BUILD)/proofs
.PHONY: proofs parity-phase
proofs:
	rm -rf $(PROOFS) && mkdir -p $(PROOFS)
	sby -f -d $(PROOFS)/sclear_sync_prove tests/proofs/sclear_sync.sby prove > /dev/null
	sby -f -d $(PROOFS)/sclear_sync_spoiled tests/proofs/sclear_sync.sby spoiled > /dev/null; test $$? -eq 2
	grep -q 'failed assertion sclear_sync_miter.outputs_agree' $(PROOFS)/sclear_sync_spoiled/logfile.txt
	sby -f -d $(PROOFS)/detect_v_lemma tests/proofs/detect_v.sby lemma > /dev/null
	sby -f -d $(PROOFS)/detect_v_lemma_parts_only tests/proofs/detect_v.sby lemma_parts_only > /dev/null; test $$? -eq 2
	grep -q 'failed assertion detect_v_lemma.cross_below' $(PROOFS)/detect_v_lemma_parts_only/logfile.txt
	sby -f -d $(PROOFS)/detect_v_prove tests/proofs/detect_v.sby prove > /dev/null
	sby -f -d $(PROOFS)/detect_v_spoiled tests/proofs/detect_v.sby spoiled > /dev/null; test $$? -eq 2
	grep -q 'failed assertion detect_v_miter.v_agrees' $(PROOFS)/detect_v_spoiled/logfile.txt
	@echo "proofs: pass"

# outputs of every bench run with the fold parity leaving reset at 1, against the RTL, at about 30
# minutes outside make signoff; a sed script of tests/cases given as CASE spoils the copy further,
# and CASE=tests/cases/rtl_hold_lost.sed must fail
parity-phase:
	tests/run_parity_phase.sh $(BUILD) $(CASE)

# spoiled inputs of the metal-only ECO's own reports, on its database; run on the ECO's build
.PHONY: metal-cases
metal-cases: $(BUILD)/final/pfs.odb
	tests/run_eco_cases.sh $(BUILD)

# metal-only ECO: the spares that METAL_EDIT names are connected on the release's final database in
# BUILD, whose DEF is first checked against ECO_START_SHA256, and only the touched nets are routed
# again; a file of tests/cases as CASE spoils the routed result before the checks
METAL ?= build/metal
METAL_EDIT ?=
.PHONY: metal final-cases
metal: eco-start $(BUILD)/sram.lib
	$(if $(METAL_EDIT),,$(error no edit file given: set METAL_EDIT))
	@mkdir -p $(METAL)
	PFS_METAL_START=$(abspath $(BUILD))/final/pfs.odb PFS_METAL_EDIT=$(abspath $(METAL_EDIT)) PFS_RESULTS=$(abspath $(METAL)) \
		PFS_METAL_CASE=$(if $(CASE),$(abspath $(CASE))) PFS_FLOW=$(abspath flow) \
		$(layout) eco/metal.tcl > $(METAL)/metal.log 2>&1 || (tail -20 $(METAL)/metal.log; exit 1)

versions:
	$(tool_versions)

clean:
	rm -f $(BUILD)/*.stamp $(BUILD)/*.done $(BUILD)/synth.v $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.log $(BUILD)/*.rpt $(BUILD)/*.sdc $(BUILD)/sram.lib $(BUILD)/sram.lef
	rm -rf $(BUILD)/stages $(BUILD)/equivalence $(BUILD)/bad_inputs $(BUILD)/final $(BUILD)/handoff $(BUILD)/power
	rm -rf $(SIM_DIR)/placed.v $(SIM_DIR)/netlist.log $(SIM_DIR)/scan_shift $(SIM_DIR)/xcheck $(SIM_DIR)/zero_count $(SIM_DIR)/fold_bounds $(SIM_DIR)/bench_c8

# margin on the SRAMs' own setup and hold checks in each mode's constraints, against the checks
# as the view gives them; a sed script of tests/cases given as CASE spoils the constraints first.
# OpenSTA applies a check derate as written, as the sign-off's timing does, so a factor
# that eases the view's negative hold values shows as eased
MARGIN_DIR ?= $(BUILD)/sram_margin
MARGIN_TIMER := sta -no_init -exit
.PHONY: sram-margin
sram-margin: $(BUILD)/synth.v $(BUILD)/sram.lib
	@rm -rf $(MARGIN_DIR) && mkdir -p $(MARGIN_DIR); status=0; \
	for mode in func shift; do \
		sdc=constraints/pfs_$$mode.sdc; copy=$(MARGIN_DIR)/$$mode.sdc; log=$(MARGIN_DIR)/$$mode.log; \
		if [ -n "$(CASE)" ]; then sed -f $(CASE) $$sdc > $$copy; else cp $$sdc $$copy; fi; \
		PFS_MARGIN_MODE=$$mode PFS_MARGIN_NETLIST=$(abspath $(BUILD))/synth.v PFS_MARGIN_SDC=$(abspath $$copy) \
			$(MARGIN_TIMER) tests/sram_margin.tcl > $$log 2>&1 || status=1; \
		grep -q "^sram margin $$mode: pass$$" $$log || status=1; \
		grep '^sram margin' $$log | tail -3 || tail -5 $$log; \
	done; \
	$(if $(CASE),cmp -s constraints/pfs_func.sdc $(MARGIN_DIR)/func.sdc && cmp -s constraints/pfs_shift.sdc $(MARGIN_DIR)/shift.sdc \
		&& { echo "$(CASE) changes nothing"; status=1; };) \
	echo "sram-margin: $$([ $$status = 0 ] && echo pass || echo FAIL)"; exit $$status
