SIMULATOR := poppy
SIM_SECONDS ?= 120

sim_cells = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
TB_DIR ?= tb
DESIGN_JSON ?= design.json
sim_sram = $(TB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.v
sim_run = SIMULATOR=$(SIMULATOR) SIM_SECONDS=$(SIM_SECONDS) SIM_THREADS=$(THREADS) tools/sim_run.sh
need_files = $(foreach file,$(1),$(if $(wildcard $(file)),,$(error missing $(file))))
scan_dir = $(SIM_DIR)/scan_shift
unknowns_dir = $(SIM_DIR)/xcheck
zero_count_dir = $(SIM_DIR)/zero_count
zero_count_files = $(TB_DIR)/pfs_ref_pkg.sv $(TB_DIR)/pfs_tb.sv tests/zero_count_tb.sv
fold_bounds_dir = $(SIM_DIR)/fold_bounds
fold_bounds_files = $(TB_DIR)/pfs_ref_pkg.sv $(TB_DIR)/pfs_tb.sv tests/fold_bounds_tb.sv
bench_dir = $(SIM_DIR)/bench_c$(1)$(if $(2),_p$(2))
bench_files = $(TB_DIR)/pfs_ref_pkg.sv $(TB_DIR)/pfs_tb.sv tests/bench_verdict_tb.sv
# the bench's runs are those that DESIGN_JSON gives the sign-off, each as its plusargs joined by
# commas; a run is named after its test, and any further plusargs join the name
bench_tests = $(shell python3 -c "import json; print(' '.join(arg.replace(' ', ',') for arg in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs'] if arg.startswith('+test=')))")
start_states = 1 2 3 4 5 6 7 8

# source list of a run, with any further options as a third argument
# every flop of the kit's models takes one unit of delay, so that a flop behind a zero-delay
# clock gate or buffer can't take the data that its neighbour launched on the same edge
define sim_files
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(3) $(abspath $(sim_cells) $(sim_sram) $(2)) > $(1)/files.f
endef

# copy of the RTL in $(1)/rtl spoiled by a sed script of tests/cases given as CASE, which must
# change some file; rtl_files names the copy, or the RTL itself when there is no CASE
define spoil_rtl
	$(if $(CASE),changed=0; for file in $(RTL); do copy=$(1)/rtl/$$(basename $$file); \
		sed -f $(CASE) $$file > $$copy; cmp -s $$file $$copy || changed=1; done; \
		[ $$changed = 1 ] || (echo "$(CASE) changes nothing"; exit 1))
endef
rtl_files = $(if $(CASE),$(addprefix $(1)/rtl/,$(notdir $(RTL))),$(RTL))

# scan shift through the netlist
# the chain lengths always come from SCAN_NETLIST, and a file of tests/cases given as CASE
# spoils only the copy that is simulated
define scan_shift
	$(call need_files,$(sim_cells) $(sim_sram) $(SCAN_NETLIST) $(CASE))
	rm -rf $(scan_dir)
	mkdir -p $(scan_dir)
	python3 tests/scan_chains.py $(SCAN_NETLIST) $(scan_dir)/chains.f > $(scan_dir)/chains.log 2>&1 || (cat $(scan_dir)/chains.log; exit 1)
	tail -1 $(scan_dir)/chains.log
	$(if $(CASE),sed -f $(CASE) $(SCAN_NETLIST) > $(scan_dir)/netlist.v)
	$(if $(CASE),! cmp -s $(SCAN_NETLIST) $(scan_dir)/netlist.v || (echo "$(CASE) changes nothing"; exit 1))
	$(call sim_files,$(scan_dir),$(if $(CASE),$(scan_dir)/netlist.v,$(SCAN_NETLIST)) tests/scan_shift_tb.sv)
	$(sim_run) $(scan_dir) scan_shift scan_shift_tb -f chains.f -nospecify
endef

# one capture edge through the netlist
# each case of tests/cases/scan_capture_*.txt is loaded through the chains of SCAN_NETLIST, takes
# one edge of its own clock with scan_en low and is unloaded, and every flop and gated clock is
# compared with the synthesized netlist's evaluation; a file of tests/cases given as CASE spoils
# only the copy that is simulated
capture_dir = $(SIM_DIR)/scan_capture
capture_cases = $(sort $(wildcard tests/cases/scan_capture_*.txt))
capture_liberty = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_VIEW)
define scan_capture
	$(call need_files,$(sim_cells) $(sim_sram) $(SCAN_NETLIST) $(BUILD)/synth.v $(capture_liberty) $(SCAN_RENAMES) $(CASE))
	$(if $(capture_cases),,$(error no case tests/cases/scan_capture_*.txt))
	rm -rf $(capture_dir)
	mkdir -p $(capture_dir)
	python3 tests/scan_capture.py prepare $(SCAN_NETLIST) $(BUILD)/synth.v $(capture_dir) $(capture_cases) \
		$(addprefix --liberty=,$(capture_liberty)) $(addprefix --renames=,$(SCAN_RENAMES)) > $(capture_dir)/prepare.log 2>&1 \
		|| (cat $(capture_dir)/prepare.log; exit 1)
	grep 'case' $(capture_dir)/prepare.log
	$(if $(CASE),sed -f $(CASE) $(SCAN_NETLIST) > $(capture_dir)/netlist.v)
	$(if $(CASE),! cmp -s $(SCAN_NETLIST) $(capture_dir)/netlist.v || (echo "$(CASE) changes nothing"; exit 1))
	$(call sim_files,$(capture_dir),$(if $(CASE),$(capture_dir)/netlist.v,$(SCAN_NETLIST)) $(capture_dir)/scan_capture_probe.sv tests/scan_capture_tb.sv)
	status=0; $(sim_run) $(capture_dir) scan_capture scan_capture_tb -nospecify || status=1; \
	python3 tests/scan_capture.py verdict $(capture_dir) $(capture_dir)/scan_capture.log $$status
endef

# unknown outputs of the RTL
# each reset order runs once in four states and then from random two-state start states,
# which must give the outputs of the four-state run; a sed script of tests/cases given as
# CASE spoils a copy of the RTL first
define check_unknowns
	$(call need_files,$(sim_cells) $(sim_sram) $(RTL) $(CASE))
	rm -rf $(unknowns_dir)
	mkdir -p $(unknowns_dir)/rtl
	$(call spoil_rtl,$(unknowns_dir))
	$(call sim_files,$(unknowns_dir),$(call rtl_files,$(unknowns_dir)) tests/xcheck_tb.sv)
	status=0; \
	for order in host_first sample_first clocks_first; do \
		$(sim_run) $(unknowns_dir) $$order xcheck_tb +reset_order=$$order || status=1; \
		reference=$$(grep -h 'output signature' $(unknowns_dir)/$$order.log || true); \
		for start in $(start_states); do \
			run=$${order}_start$$start; \
			$(sim_run) $(unknowns_dir) $$run xcheck_tb +reset_order=$$order \
				--two-state=random:$$start --two-state-module pfs || status=1; \
			if [ -z "$$reference" ] || [ "$$(grep -h 'output signature' $(unknowns_dir)/$$run.log)" != "$$reference" ]; then \
				echo "$$run: outputs differ from the four-state run"; status=1; \
			fi; \
		done; \
	done; \
	echo "xcheck: $$([ $$status = 0 ] && echo pass || echo FAIL)"; exit $$status
endef

# saturation of the zero pair count in the RTL
# the bench's run zero_saturation inside a wrapper that presets the fold's count five pairs below
# its top, which the bench may not do itself; a sed script of tests/cases given as CASE spoils a
# copy of the RTL first, and the bench's own verdict must be BENCH PASS
define check_zero_count
	$(call need_files,$(sim_cells) $(sim_sram) $(RTL) $(zero_count_files) $(CASE))
	rm -rf $(zero_count_dir)
	mkdir -p $(zero_count_dir)/rtl
	$(call spoil_rtl,$(zero_count_dir))
	$(call sim_files,$(zero_count_dir),$(call rtl_files,$(zero_count_dir)) $(zero_count_files))
	status=0; log=$(zero_count_dir)/zero_saturation.log; \
	$(sim_run) $(zero_count_dir) zero_saturation zero_count_tb --timescale 1ns/1ps +test=zero_saturation || status=1; \
	grep -E '\] profile [0-9]+: |preset' $$log || true; \
	if ! grep -qx 'BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
		echo "zero_saturation: the bench gives $$(grep -E '^BENCH ' $$log || echo no verdict)"; status=1; \
	fi; \
	echo "zero-count: $$([ $$status = 0 ] && echo pass || echo FAIL)"; exit $$status
endef

# clamp flags of the fold at a sum of exactly 2^31 - 1 or -2^31 and one beyond
# the bench's run fold_bounds inside a wrapper that presets accumulator words in the macro models
# during a dump, which the bench may not do itself; a sed script of tests/cases given as CASE
# spoils a copy of the RTL first, and the bench's own verdict must be BENCH PASS
define check_fold_bounds
	$(call need_files,$(sim_cells) $(sim_sram) $(RTL) $(fold_bounds_files) $(CASE))
	rm -rf $(fold_bounds_dir)
	mkdir -p $(fold_bounds_dir)/rtl
	$(call spoil_rtl,$(fold_bounds_dir))
	$(call sim_files,$(fold_bounds_dir),$(call rtl_files,$(fold_bounds_dir)) $(fold_bounds_files))
	status=0; log=$(fold_bounds_dir)/fold_bounds.log; \
	$(sim_run) $(fold_bounds_dir) fold_bounds fold_bounds_tb --timescale 1ns/1ps +test=fold_bounds +period_ns=10.0 || status=1; \
	grep -E '\] profile [0-9]+: |preset to|^ERROR' $$log | head -40 || true; \
	if ! grep -qx 'BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
		echo "fold_bounds: the bench gives $$(grep -E '^BENCH ' $$log || echo no verdict)"; status=1; \
	fi; \
	echo "fold-bounds: $$([ $$status = 0 ] && echo pass || echo FAIL)"; exit $$status
endef

# the bench at another channel count or sclk period
# every run of bench_tests with the bench and the RTL at $(1) channels, and with the sclk period
# of each run's +period_ns set to $(2) ns where a second argument is given, inside a wrapper that
# prints the closing count from the bench's error count; the bench reads its golden files from
# tests/cases in the run folder, which a link provides. The run takes a copy of the RTL whose top
# has $(1) as its default channel count, spoiled first by a sed script of tests/cases given as CASE. Each run must pass and give BENCH PASS, and every miss is listed.
define check_bench
	$(call need_files,$(sim_cells) $(sim_sram) $(RTL) $(bench_files) $(CASE))
	$(if $(bench_tests),,$(error design.json gives the bench no test))
	rm -rf $(bench_dir)
	mkdir -p $(bench_dir)/rtl $(bench_dir)/tests
	ln -s $(abspath tests/cases) $(bench_dir)/tests/cases
	$(call spoil_rtl,$(bench_dir))
	$(if $(CASE),,cp $(RTL) $(bench_dir)/rtl/)
	sed -i 's/^\(    parameter int CHANNELS = \)16$$/\1$(1)/' $(bench_dir)/rtl/pfs.sv
	grep -qx '    parameter int CHANNELS = $(1)' $(bench_dir)/rtl/pfs.sv || (echo "pfs.sv: no default channel count to set"; exit 1)
	$(call sim_files,$(bench_dir),$(addprefix $(bench_dir)/rtl/,$(notdir $(RTL))) $(bench_files),-DPFS_TB_CHANNELS=$(1))
	missed=""; \
	for run in $(bench_tests); do \
		test=$$(echo $${run#+test=} | sed 's/,+period_ns=[^,]*//; s/,+/_/g; s/=/_/g'); \
		log=$(bench_dir)/$$test.log; status=0; \
		args=$$(echo $$run | tr , ' '); \
		$(if $(2),echo " $$args " | grep -q ' +period_ns=' || { echo "$$test: the run gives no +period_ns"; exit 1; }; \
			args=$$(echo " $$args " | sed 's/ +period_ns=[^ ]* / +period_ns=$(2) /');) \
		$(sim_run) $(bench_dir) $$test bench_verdict_tb --timescale 1ns/1ps $$args || status=1; \
		if ! grep -qx 'BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
			echo "$$test: the bench gives $$(grep -E '^BENCH ' $$log || echo no verdict)"; status=1; \
		fi; \
		[ $$status = 0 ] || missed="$$missed $$test"; \
	done; \
	if [ -n "$$missed" ]; then echo "bench-$(1)$(if $(2), at $(2) ns): FAIL, missed:$$missed"; exit 1; fi; \
	echo "bench-$(1)$(if $(2), at $(2) ns): pass"
endef

# activity of the bench's workload run in the final netlist
# the bench holds the scan ports at 0 itself. The activity file gives the nets of the netlist's
# scope from POWER_FROM_NS to the end of the run, a start that the simulator counts in steps of
# the precision (1 ps), and the run must give BENCH PASS
power_sim_dir = $(POWER_DIR)/sim
define power_activity
	$(call need_files,$(sim_cells) $(sim_sram) $(POWER_NETLIST) $(bench_files))
	rm -rf $(power_sim_dir) $(POWER_RUN)
	mkdir -p $(power_sim_dir)/tests
	ln -s $(abspath tests/cases) $(power_sim_dir)/tests/cases
	$(call sim_files,$(power_sim_dir),$(POWER_NETLIST) $(bench_files))
	$(sim_run) $(power_sim_dir) workload bench_verdict_tb --timescale 1ns/1ps -nospecify +test=workload +period_ns=$(POWER_PERIOD_NS) \
		--activity $(abspath $(POWER_RUN)) --activity-scope $(subst /,.,$(POWER_SCOPE)) \
		--activity-from $$(($(POWER_FROM_NS) * 1000))
	grep -qx 'BENCH PASS' $(power_sim_dir)/workload.log \
		|| { echo "workload: the bench gives $$(grep -E '^BENCH ' $(power_sim_dir)/workload.log || echo no verdict)"; exit 1; }
endef

# the bench with a synchronizer model that resolves late
# each run of bench_tests whose test $(1) names, at 8 channels, once for each seed of $(3), window
# of $(4) and sclk period of $(2), with tests/sync_random_model.sv in place of pfs_sync and any
# plusargs of $(5) added. A run is named after its test, period, window and seed, and the runs that
# $(6) names are expected to miss: the target fails on any other miss, on a listed miss that passes
# and on a listed run that is not run. A sed script of tests/cases given as CASE spoils a copy of
# the RTL first, and it must change more than the synchronizer that the model replaces
sync_random_dir = $(SIM_DIR)/sync_random_c8
sync_random_files = $(TB_DIR)/pfs_ref_pkg.sv $(TB_DIR)/pfs_tb.sv tests/sync_random_model.sv tests/sync_random_tb.sv
define check_sync_random
	$(call need_files,$(sim_cells) $(sim_sram) $(RTL) $(sync_random_files) $(CASE))
	$(if $(bench_tests),,$(error design.json gives the bench no test))
	rm -rf $(sync_random_dir)
	mkdir -p $(sync_random_dir)/rtl $(sync_random_dir)/tests
	ln -s $(abspath tests/cases) $(sync_random_dir)/tests/cases
	$(call spoil_rtl,$(sync_random_dir))
	$(if $(CASE),,cp $(RTL) $(sync_random_dir)/rtl/)
	cmp -s $(RTL_DIR)/pfs_sync.sv $(sync_random_dir)/rtl/pfs_sync.sv || (echo "$(CASE) changes pfs_sync.sv, which the model replaces"; exit 1)
	$(if $(CASE),changed=0; for file in $(filter-out %/pfs_sync.sv,$(RTL)); do \
		cmp -s $$file $(sync_random_dir)/rtl/$$(basename $$file) || changed=1; done; \
		[ $$changed = 1 ] || (echo "$(CASE) changes only pfs_sync.sv"; exit 1))
	sed -i 's/^\(    parameter int CHANNELS = \)16$$/\18/' $(sync_random_dir)/rtl/pfs.sv
	grep -qx '    parameter int CHANNELS = 8' $(sync_random_dir)/rtl/pfs.sv || (echo "pfs.sv: no default channel count to set"; exit 1)
	$(call sim_files,$(sync_random_dir),$(addprefix $(sync_random_dir)/rtl/,$(filter-out pfs_sync.sv,$(notdir $(RTL)))) $(sync_random_files),-DPFS_TB_CHANNELS=8)
	runs=""; for run in $(bench_tests); do \
		test=$$(echo $$run | sed 's/^+test=//; s/,.*//'); \
		case " $(1) " in *" $$test "*) runs="$$runs $$run";; esac; \
	done; \
	for test in $(1); do echo " $$runs " | grep -q "+test=$$test[, ]" || { echo "sync-random: design.json gives no run of $$test"; exit 1; }; done; \
	missed=""; passed=""; names=""; \
	for run in $$runs; do \
		for period in $(2); do for window in $(4); do for seed in $(3); do \
			test=$$(echo $${run#+test=} | sed 's/,+period_ns=[^,]*//; s/,+/_/g; s/=/_/g')_p$${period}_w$${window}_s$$seed; \
			names="$$names $$test"; log=$(sync_random_dir)/$$test.log; status=0; \
			args=$$(echo " $$run " | tr , ' ' | sed "s/ +period_ns=[^ ]* / +period_ns=$$period /"); \
			echo " $$args " | grep -q " +period_ns=$$period " || { echo "$$test: the run gives no +period_ns"; exit 1; }; \
			$(sim_run) $(sync_random_dir) $$test sync_random_tb --timescale 1ns/1ps $$args \
				+sync_seed=$$seed +sync_window_ns=$$window +sync_trace=u_status_sync $(5) || status=1; \
			if ! grep -qx 'BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
				echo "$$test: the bench gives $$(grep -E '^BENCH ' $$log || echo no verdict)"; status=1; \
			fi; \
			grep -h '^sync: status count' $$log || { echo "$$test: no count of the status count's samples"; status=1; }; \
			case " $(6) " in \
				*" $$test "*) [ $$status = 1 ] && echo "$$test: listed miss, missed" || passed="$$passed $$test";; \
				*) [ $$status = 0 ] || missed="$$missed $$test";; \
			esac; \
		done; done; done; \
	done; \
	[ -n "$$names" ] || { echo "sync-random: FAIL, no run"; exit 1; }; \
	for listed in $(6); do case " $$names " in *" $$listed "*) ;; *) missed="$$missed $$listed(not run)";; esac; done; \
	[ -z "$$passed" ] || echo "sync-random: listed misses that pass:$$passed"; \
	[ -z "$$missed" ] || echo "sync-random: missed:$$missed"; \
	if [ -n "$$missed$$passed" ]; then echo "sync-random: FAIL"; exit 1; fi; \
	echo "sync-random: pass, $$(echo $$names | wc -w) runs$(if $(strip $(6)), with $(words $(6)) listed misses)"
endef
