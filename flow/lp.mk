# release 1.1: the late change's sources with the power patches, built at both levels from synthesis
.PHONY: lp-src lp lp-part lp-part-synth lp-part-global-place lp-part-place lp-part-route lp-part-final lp-part-views
.PHONY: ci-flow-lp ci-checks-lp check-floorplan-lp
.PHONY: lp-top lp-top-synth lp-top-place lp-top-route lp-top-final
.PHONY: signoff-part-lp signoff-top-lp check-scan-lp check-flat-lp check-targets-lp check-reset-lp check-latency-lp
.PHONY: check-spine-lp check-power-lp signoff-lp handoff-lp check-power

lp_patches := $(sort $(wildcard lp/*.patch))

# the late change's sources with every release 1.1 patch applied in name order
lp-src: eco-src
	$(stage) lp src src/design.json build/eco/src.stamp $(lp_patches) \
	    -- bash -c 'set -e; rm -rf build/lp/src; mkdir -p build/lp; cp -a build/eco/src build/lp/src; \
	    for file in $(lp_patches); do echo "$$file"; \
	    patch -d build/lp/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < "$$file"; done'

LP_SRC ?= build/lp/src
lp_rtl = $(sort $(wildcard $(LP_SRC)/rtl/*.v))
lp_part_rtl = $(sort $(wildcard $(addprefix $(LP_SRC)/rtl/,pud_part.v part_*.v pud_sram_256x32.v pud_rf_32x46.v \
    pud_clock_gate.v)))
lp_lefs := $(part_lefs)
lp_part_common := $(part_common) flow/pud_part_lp.cfg.tcl

# release 1.0's stage scripts read the top's settings from a fixed file, so the top's stages run through a
# wrapper that gives them release 1.1's
lp_top_run := env STAGE_SCRIPT
lp_top_common := $(common) flow/pud_top.cfg.tcl flow/pud_top_lp.cfg.tcl flow/pud_top.sdc flow/scripts/lp_stage.tcl

lp: lp-part-views lp-top-final

# partition
lp-part: lp-part-views

lp-part-synth: lp-src
	@test -n "$(lp_part_rtl)" || { echo "no patched sources in $(LP_SRC)/rtl"; exit 1; }
	$(stage) pud_part_lp synth synth.v $(lp_part_common) flow/scripts/synth.tcl $(lp_part_rtl) \
	    -- env RTL_FILES="$(lp_part_rtl)" yosys -c flow/scripts/synth.tcl

lp-part-global-place: lp-part-synth
	$(stage) pud_part_lp floorplan floorplan.odb $(lp_part_common) flow/scripts/part_floorplan.tcl \
	    build/pud_part_lp/synth.stamp -- openroad -exit flow/scripts/part_floorplan.tcl
	$(stage) pud_part_lp scan scan.odb $(lp_part_common) flow/scripts/scan.tcl build/pud_part_lp/floorplan.stamp \
	    -- openroad -exit flow/scripts/scan.tcl
	$(stage) pud_part_lp macros macros.odb $(lp_part_common) flow/scripts/part_macros.tcl build/pud_part_lp/scan.stamp \
	    -- openroad -exit flow/scripts/part_macros.tcl
	$(stage) pud_part_lp pins pins.odb $(lp_part_common) flow/scripts/part_pins.tcl build/pud_part_lp/macros.stamp \
	    -- openroad -exit flow/scripts/part_pins.tcl
	$(stage) pud_part_lp pdn pdn.odb $(lp_part_common) flow/scripts/part_pdn.tcl build/pud_part_lp/pins.stamp \
	    -- openroad -exit flow/scripts/part_pdn.tcl
	$(stage) pud_part_lp global_place global_place.odb $(lp_part_common) flow/scripts/lp_global_place.tcl \
	    flow/scripts/lp_spares.tcl build/pud_part_lp/pdn.stamp -- openroad -exit flow/scripts/lp_global_place.tcl

lp-part-place: lp-part-global-place
	$(stage) pud_part_lp detail_place detail_place.odb $(lp_part_common) flow/scripts/detail_place.tcl \
	    flow/scripts/report.tcl build/pud_part_lp/global_place.stamp -- openroad -exit flow/scripts/detail_place.tcl
	$(stage) pud_part_lp stitch stitch.odb $(lp_part_common) flow/scripts/part_stitch.tcl flow/scripts/report.tcl \
	    build/pud_part_lp/detail_place.stamp -- openroad -exit flow/scripts/part_stitch.tcl

lp-part-route: lp-part-place
	$(stage) pud_part_lp cts cts.odb $(lp_part_common) flow/scripts/open_corners.tcl flow/scripts/lp_cts.tcl \
	    flow/scripts/report.tcl build/pud_part_lp/stitch.stamp -- openroad -exit flow/scripts/lp_cts.tcl
	$(stage) pud_part_lp global_route global_route.odb $(lp_part_common) flow/scripts/open_corners.tcl \
	    flow/scripts/global_route.tcl flow/scripts/report.tcl build/pud_part_lp/cts.stamp \
	    -- openroad -exit flow/scripts/global_route.tcl
	$(stage) pud_part_lp detail_route detail_route.odb $(lp_part_common) flow/scripts/open_corners.tcl \
	    flow/scripts/lp_detail_route.tcl flow/scripts/lp_route_check.tcl flow/scripts/eco_route.tcl \
	    build/pud_part_lp/global_route.stamp -- bash -c 'openroad -exit flow/scripts/lp_detail_route.tcl && \
	    openroad -exit flow/scripts/lp_route_check.tcl'

lp-part-final: lp-part-route
	$(stage) pud_part_lp final final.odb $(lp_part_common) flow/scripts/open_corners.tcl flow/scripts/final.tcl \
	    flow/scripts/report.tcl build/pud_part_lp/detail_route.stamp -- openroad -exit flow/scripts/final.tcl
	$(stage) pud_part_lp gds final.gds flow/scripts/gds.py build/pud_part_lp/final.stamp \
	    -- $(PYTHON_EXE) flow/scripts/gds.py build/pud_part_lp/final.def $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    build/pud_part_lp/final.gds 'fake.*' $(part_lefs) $(part_gds)
	$(stage) pud_part_lp final_image final.png flow/scripts/image.py build/pud_part_lp/final.stamp \
	    -- $(PYTHON_EXE) flow/scripts/image.py build/pud_part_lp/final.def build/pud_part_lp/final.png $(part_lefs)

lp-part-views: lp-part-final
	$(stage) pud_part_lp views views/pud_part.lef $(lp_part_common) flow/scripts/views.tcl \
	    build/pud_part_lp/final.stamp flow/scripts/views.sh -- flow/scripts/views.sh

# checks that CI runs on the partition of release 1.1, whose spare cells are added at global placement
ci-flow-lp: ci-checks-lp check-floorplan-lp

ci-checks-lp: lp-part-global-place
	$(stage) pud_part_lp ci_checks - $(lp_part_common) flow/scripts/ci_checks.tcl build/pud_part_lp/global_place.stamp \
	    -- openroad -exit flow/scripts/ci_checks.tcl

check-floorplan-lp: lp-part-global-place
	$(PYTHON) scripts/check_floorplan.py --settings flow/pud_part.cfg.tcl flow/pud_part_lp.cfg.tcl \
	    --interface doc/interface.rst --floorplan build/pud_part_lp/scan.def --placed build/pud_part_lp/global_place.def \
	    --lef $(part_lefs)

# top, with release 1.1's partition as its hardened block
lp_top_stages := $(lp_top_common) flow/scripts/top_open.tcl build/pud_part_lp/views/pud_part_SS.lib \
    build/pud_part_lp/views/pud_part_FF.lib
lp_top_lefs := $(abspath $(part_lefs) build/pud_part_lp/views/pud_part.lef)

lp-top: lp-top-final

lp-top-synth: lp-src
	@test -n "$(lp_rtl)" || { echo "no patched sources in $(LP_SRC)/rtl"; exit 1; }
	$(stage) pud_top_lp synth synth.v $(lp_top_common) flow/scripts/synth.tcl $(lp_rtl) \
	    -- env RTL_FILES="$(lp_rtl)" yosys -c flow/scripts/synth.tcl

lp-top-place: lp-top-synth lp-part-views
	$(stage) pud_top_lp floorplan floorplan.odb $(lp_top_common) flow/scripts/top_floorplan.tcl \
	    build/pud_top_lp/synth.stamp build/pud_part_lp/views.stamp \
	    -- openroad -exit flow/scripts/top_floorplan.tcl
	$(stage) pud_top_lp scan scan.odb $(lp_top_common) flow/scripts/scan.tcl build/pud_top_lp/floorplan.stamp \
	    -- openroad -exit flow/scripts/scan.tcl
	$(stage) pud_top_lp pins pins.odb $(lp_top_common) flow/scripts/top_pins.tcl build/pud_top_lp/scan.stamp \
	    -- openroad -exit flow/scripts/top_pins.tcl
	$(stage) pud_top_lp pdn pdn.odb $(lp_top_common) flow/scripts/top_pdn.tcl build/pud_top_lp/pins.stamp \
	    -- openroad -exit flow/scripts/top_pdn.tcl
	$(stage) pud_top_lp global_place global_place.odb $(lp_top_common) flow/scripts/lp_global_place.tcl \
	    flow/scripts/lp_spares.tcl build/pud_top_lp/pdn.stamp -- openroad -exit flow/scripts/lp_global_place.tcl
	$(stage) pud_top_lp detail_place detail_place.odb $(lp_top_common) flow/scripts/detail_place.tcl \
	    flow/scripts/report.tcl build/pud_top_lp/global_place.stamp -- openroad -exit flow/scripts/detail_place.tcl

lp-top-route: lp-top-place
	$(stage) pud_top_lp stitch stitch.odb $(lp_top_stages) flow/scripts/top_stitch.tcl build/pud_top_lp/detail_place.stamp \
	    -- $(lp_top_run)=flow/scripts/top_stitch.tcl openroad -exit flow/scripts/lp_stage.tcl
	$(stage) pud_top_lp cts cts.odb $(lp_top_stages) flow/scripts/lp_top_cts.tcl build/pud_top_lp/stitch.stamp \
	    -- $(lp_top_run)=flow/scripts/lp_top_cts.tcl openroad -exit flow/scripts/lp_stage.tcl
	$(stage) pud_top_lp global_route global_route.odb $(lp_top_stages) flow/scripts/top_global_route.tcl \
	    build/pud_top_lp/cts.stamp -- $(lp_top_run)=flow/scripts/top_global_route.tcl openroad -exit flow/scripts/lp_stage.tcl
	$(stage) pud_top_lp detail_route detail_route.odb $(lp_top_stages) flow/scripts/lp_top_detail_route.tcl \
	    build/pud_top_lp/global_route.stamp \
	    -- $(lp_top_run)=flow/scripts/lp_top_detail_route.tcl openroad -exit flow/scripts/lp_stage.tcl
	$(stage) pud_top_lp fix fix.odb $(lp_top_stages) flow/scripts/top_extract.tcl flow/scripts/top_fix.tcl \
	    flow/scripts/eco_route.tcl flow/scripts/lp_top_fix.tcl build/pud_top_lp/detail_route.stamp \
	    -- bash -c '$(lp_top_run)=flow/scripts/top_extract.tcl openroad -exit flow/scripts/lp_stage.tcl && \
	    $(lp_top_run)=flow/scripts/lp_top_fix.tcl openroad -exit flow/scripts/lp_stage.tcl'

lp-top-final: lp-top-route
	$(stage) pud_top_lp final final.odb $(lp_top_stages) flow/scripts/top_final.tcl build/pud_top_lp/fix.stamp \
	    -- $(lp_top_run)=flow/scripts/top_final.tcl openroad -exit flow/scripts/lp_stage.tcl
	$(stage) pud_top_lp gds final.gds flow/scripts/gds.py build/pud_top_lp/final.stamp $(lp_top_lefs) $(top_cell_gds) \
	    build/pud_part_lp/final.gds -- $(PYTHON_EXE) flow/scripts/gds.py build/pud_top_lp/final.def \
	    $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt build/pud_top_lp/final.gds '$(top_black_boxes)' $(lp_top_lefs) \
	    $(top_cell_gds) build/pud_part_lp/final.gds
	$(stage) pud_top_lp final_image final.png flow/scripts/image.py build/pud_top_lp/final.stamp \
	    -- $(PYTHON_EXE) flow/scripts/image.py build/pud_top_lp/final.def build/pud_top_lp/final.png $(lp_top_lefs)

# sign-off of both levels, and the own checks on release 1.1's databases and sources
signoff-part-lp: lp-part-views
	signoff run -j $(SIGNOFF_JOBS) signoff/pud_part_lp.toml --record

# release 1.1 keeps the top's grid, so its feed points are release 1.0's
signoff-top-lp: lp-top-final signoff-part-lp
	cmp -s build/pud_top_lp/power_sources.toml signoff/pud_top.power.toml || \
	    { echo "signoff/pud_top.power.toml differs from release 1.1's feed points"; exit 1; }
	signoff run -j $(SIGNOFF_JOBS) signoff/pud_top_lp.toml --record

check-scan-lp: lp-part-final lp-top-final
	$(PYTHON) scripts/check_scan.py --level pud_part --netlist build/pud_part_lp/final.v \
	    --chains build/pud_part_lp/scan_chains.txt --out build/targets/scan/pud_part_lp
	$(PYTHON) scripts/check_scan.py --level pud_top --netlist build/pud_top_lp/final.v \
	    --chains build/pud_top_lp/scan_chains.txt --part-netlist build/pud_part_lp/final.v \
	    --part-chains build/pud_part_lp/scan_chains.txt --out build/targets/scan/pud_top_lp

check-reset-lp: lp-src
	$(PYTHON) scripts/check_xreset.py --source build/lp/src --out build/xcheck/xreset_lp

check-latency-lp: lp-src
	$(PYTHON) scripts/check_latency.py --source build/lp/src --build build/tb/latency_lp

# each partition's spine inputs have drivers of their own in the synthesized top
check-spine-lp: lp-top-synth
	$(PYTHON) scripts/check_spine.py --netlist build/pud_top_lp/synth.v

check-flat-lp:
	scripts/check_flat_timing.sh --top-netlist build/signoff/pud_top_lp/layout/final.v \
	    --part-netlist build/signoff/pud_part_lp/layout/final.v --top-spef-dir build/signoff/pud_top_lp/parasitics \
	    --part-spef-dir build/signoff/pud_part_lp/parasitics --out build/targets/flat_lp

check-targets-lp:
	$(PYTHON) scripts/check_targets.py --part-netlist build/pud_part_lp/final.v --top-netlist build/pud_top_lp/final.v \
	    --part-floorplan build/pud_part_lp/scan.def --top-floorplan build/pud_top_lp/scan.def \
	    --part-def build/pud_part_lp/final.def --top-def build/pud_top_lp/final.def \
	    --flat-top-netlist build/signoff/pud_top_lp/layout/final.v \
	    --flat-part-netlist build/signoff/pud_part_lp/layout/final.v \
	    --top-spef-dir build/signoff/pud_top_lp/parasitics --part-spef-dir build/signoff/pud_part_lp/parasitics \
	    --part-report build/signoff/pud_part_lp/report.json --top-report build/signoff/pud_top_lp/report.json \
	    --out build/targets/targets_lp

# where the power of each level goes, from its sign-off run
check-power-lp:
	$(PYTHON) scripts/power_report.py --name pud_part_lp --signoff build/signoff/pud_part_lp \
	    --netlist build/pud_part_lp/final.v --out build/power/pud_part_lp
	$(PYTHON) scripts/power_report.py --name pud_top_lp --signoff build/signoff/pud_top_lp \
	    --netlist build/pud_top_lp/final.v --part-report build/signoff/pud_part_lp/report.json \
	    --part-lef build/pud_part_lp/views/pud_part.lef --out build/power/pud_top_lp

# hand-off views of release 1.1, as those of release 1.0
handoff-lp: lp-part-views lp-top-final
	$(call handoff_set,lp,pud_part_lp,pud_top_lp)

# where the power of release 1.0 goes, from its sign-off runs
check-power:
	$(PYTHON) scripts/power_report.py --name pud_part --signoff build/signoff/pud_part --netlist build/pud_part/final.v \
	    --out build/power/pud_part
	$(PYTHON) scripts/power_report.py --name pud_top --signoff build/signoff/pud_top --netlist build/pud_top/final.v \
	    --part-report build/signoff/pud_part/report.json --part-lef build/pud_part/views/pud_part.lef \
	    --out build/power/pud_top

# release 1.1 from an empty build folder: both levels to GDS, sign-off of each, then the own checks
signoff-lp:
	$(MAKE) -k signoff-part-lp signoff-top-lp check-scan-lp check-reset-lp check-latency-lp check-spine-lp handoff-lp; \
	    runs=$$?; \
	$(MAKE) -k check-flat-lp check-targets-lp check-power-lp; checks=$$?; \
	echo "make signoff-lp: sign-off runs and first checks exit $$runs, flat, targets and power exit $$checks"; \
	test $$runs = 0 -a $$checks = 0
