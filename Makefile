export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
# the interpreter that has the klayout module
PYTHON_EXE ?= python3

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
export RTL_FILES

stage := flow/scripts/run_stage.sh
common := flow/platform.cfg.tcl flow/scripts/open.tcl
part_common := $(common) flow/pud_part.cfg.tcl flow/pud_part.sdc
top_common := $(common) flow/pud_top.cfg.tcl flow/pud_top.sdc
cell_lefs := asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeram7_256x32.lef fakeregfile_32x46.lef
part_lefs := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef $(cell_lefs))
top_lefs := $(part_lefs) build/pud_part/views/pud_part.lef
part_gds := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
    asap7sc7p5t_28_SL_220121a.gds)

.PHONY: all part part-synth part-floorplan part-scan part-macros part-pins part-pdn part-global-place part-place part-stitch
.PHONY: part-cts part-route part-final part-views
.PHONY: top top-synth top-floorplan top-scan top-pins top-pdn top-global-place top-place top-stitch top-cts top-route
.PHONY: top-final
.PHONY: ci-flow ci-checks check-floorplan clean-flow check-scan check-flat check-targets check-reset check-latency
.PHONY: signoff signoff-part signoff-top top-sources check-flat-eco check-targets-eco check-reset-eco check-latency-eco

all: part top

# partition
part: part-views

part-synth:
	$(stage) pud_part synth synth.v flow/platform.cfg.tcl flow/pud_part.cfg.tcl flow/scripts/synth.tcl $(RTL_FILES) \
	    -- yosys -c flow/scripts/synth.tcl

part-floorplan: part-synth
	$(stage) pud_part floorplan floorplan.odb $(part_common) flow/scripts/part_floorplan.tcl build/pud_part/synth.stamp \
	    -- openroad -exit flow/scripts/part_floorplan.tcl

part-scan: part-floorplan
	$(stage) pud_part scan scan.odb $(part_common) flow/scripts/scan.tcl build/pud_part/floorplan.stamp \
	    -- openroad -exit flow/scripts/scan.tcl

part-macros: part-scan
	$(stage) pud_part macros macros.odb $(part_common) flow/scripts/part_macros.tcl build/pud_part/scan.stamp \
	    -- openroad -exit flow/scripts/part_macros.tcl

part-pins: part-macros
	$(stage) pud_part pins pins.odb $(part_common) flow/scripts/part_pins.tcl build/pud_part/macros.stamp \
	    -- openroad -exit flow/scripts/part_pins.tcl

part-pdn: part-pins
	$(stage) pud_part pdn pdn.odb $(part_common) flow/scripts/part_pdn.tcl build/pud_part/pins.stamp \
	    -- openroad -exit flow/scripts/part_pdn.tcl

part-global-place: part-pdn
	$(stage) pud_part global_place global_place.odb $(part_common) flow/scripts/global_place.tcl build/pud_part/pdn.stamp \
	    -- openroad -exit flow/scripts/global_place.tcl

part-place: part-global-place
	$(stage) pud_part detail_place detail_place.odb $(part_common) flow/scripts/detail_place.tcl flow/scripts/report.tcl build/pud_part/global_place.stamp \
	    -- openroad -exit flow/scripts/detail_place.tcl
	$(stage) pud_part image detail_place.png flow/scripts/image.py build/pud_part/detail_place.stamp \
	    -- $(PYTHON_EXE) flow/scripts/image.py build/pud_part/detail_place.def build/pud_part/detail_place.png $(part_lefs)

part-stitch: part-place
	$(stage) pud_part stitch stitch.odb $(part_common) flow/scripts/part_stitch.tcl flow/scripts/report.tcl build/pud_part/detail_place.stamp \
	    -- openroad -exit flow/scripts/part_stitch.tcl

part-cts: part-stitch
	$(stage) pud_part cts cts.odb $(part_common) flow/scripts/open_corners.tcl flow/scripts/cts.tcl flow/scripts/report.tcl \
	    build/pud_part/stitch.stamp -- openroad -exit flow/scripts/cts.tcl

part-route: part-cts
	$(stage) pud_part global_route global_route.odb $(part_common) flow/scripts/open_corners.tcl flow/scripts/global_route.tcl \
	    flow/scripts/report.tcl build/pud_part/cts.stamp -- openroad -exit flow/scripts/global_route.tcl
	$(stage) pud_part detail_route detail_route.odb $(part_common) flow/scripts/open_corners.tcl flow/scripts/detail_route.tcl \
	    build/pud_part/global_route.stamp -- openroad -exit flow/scripts/detail_route.tcl

part-final: part-route
	$(stage) pud_part final final.odb $(part_common) flow/scripts/open_corners.tcl flow/scripts/final.tcl flow/scripts/report.tcl \
	    build/pud_part/detail_route.stamp -- openroad -exit flow/scripts/final.tcl
	$(stage) pud_part gds final.gds flow/scripts/gds.py build/pud_part/final.stamp \
	    -- $(PYTHON_EXE) flow/scripts/gds.py build/pud_part/final.def $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    build/pud_part/final.gds 'fake.*' $(part_lefs) $(part_gds)
	$(stage) pud_part final_image final.png flow/scripts/image.py build/pud_part/final.stamp \
	    -- $(PYTHON_EXE) flow/scripts/image.py build/pud_part/final.def build/pud_part/final.png $(part_lefs)

part-views: part-final
	$(stage) pud_part views views/pud_part.lef $(part_common) flow/scripts/views.tcl build/pud_part/final.stamp \
	    flow/scripts/views.sh -- flow/scripts/views.sh

# top, with the partition as a hardened block
top: top-final

top-synth:
	$(stage) pud_top synth synth.v flow/platform.cfg.tcl flow/pud_top.cfg.tcl flow/scripts/synth.tcl $(RTL_FILES) \
	    -- yosys -c flow/scripts/synth.tcl

top-floorplan: top-synth part-views
	$(stage) pud_top floorplan floorplan.odb $(top_common) flow/scripts/top_floorplan.tcl build/pud_top/synth.stamp \
	    build/pud_part/views.stamp -- openroad -exit flow/scripts/top_floorplan.tcl

top-scan: top-floorplan
	$(stage) pud_top scan scan.odb $(top_common) flow/scripts/scan.tcl build/pud_top/floorplan.stamp \
	    -- openroad -exit flow/scripts/scan.tcl

top-pins: top-scan
	$(stage) pud_top pins pins.odb $(top_common) flow/scripts/top_pins.tcl build/pud_top/scan.stamp \
	    -- openroad -exit flow/scripts/top_pins.tcl

top-pdn: top-pins
	$(stage) pud_top pdn pdn.odb $(top_common) flow/scripts/top_pdn.tcl build/pud_top/pins.stamp \
	    -- openroad -exit flow/scripts/top_pdn.tcl

top-global-place: top-pdn
	$(stage) pud_top global_place global_place.odb $(top_common) flow/scripts/global_place.tcl build/pud_top/pdn.stamp \
	    -- openroad -exit flow/scripts/global_place.tcl

top-place: top-global-place
	$(stage) pud_top detail_place detail_place.odb $(top_common) flow/scripts/detail_place.tcl flow/scripts/report.tcl build/pud_top/global_place.stamp \
	    -- openroad -exit flow/scripts/detail_place.tcl
	$(stage) pud_top image detail_place.png flow/scripts/image.py build/pud_top/detail_place.stamp \
	    -- $(PYTHON_EXE) flow/scripts/image.py build/pud_top/detail_place.def build/pud_top/detail_place.png $(top_lefs)

# the later stages read both corners and the partition's views, which the floorplan's stamp does not follow
top_stages := $(top_common) flow/scripts/top_open.tcl build/pud_part/views/pud_part_SS.lib build/pud_part/views/pud_part_FF.lib

top-stitch: top-place
	$(stage) pud_top stitch stitch.odb $(top_stages) flow/scripts/top_stitch.tcl build/pud_top/detail_place.stamp \
	    -- openroad -exit flow/scripts/top_stitch.tcl

top-cts: top-stitch
	$(stage) pud_top cts cts.odb $(top_stages) flow/scripts/top_cts.tcl build/pud_top/stitch.stamp \
	    -- openroad -exit flow/scripts/top_cts.tcl

top-route: top-cts
	$(stage) pud_top global_route global_route.odb $(top_stages) flow/scripts/top_global_route.tcl build/pud_top/cts.stamp \
	    -- openroad -exit flow/scripts/top_global_route.tcl
	$(stage) pud_top detail_route detail_route.odb $(top_stages) flow/scripts/top_detail_route.tcl \
	    build/pud_top/global_route.stamp -- openroad -exit flow/scripts/top_detail_route.tcl
	$(stage) pud_top fix fix.odb $(top_stages) flow/scripts/top_extract.tcl flow/scripts/top_fix.tcl \
	    flow/scripts/eco_route.tcl build/pud_top/detail_route.stamp \
	    -- bash -c 'openroad -exit flow/scripts/top_extract.tcl && openroad -exit flow/scripts/top_fix.tcl'

# the partition's layout goes into the top's GDS. It is named outright, because a wildcard is read when make
# starts, and in a clean build the partition's GDS does not exist yet then.
top_cell_gds := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
    asap7sc7p5t_28_SL_220121a.gds)
top_part_gds := build/pud_part/final.gds
top_black_boxes := fakeram7_256x32|fakeregfile_32x46

# KLayout finds relative LEF paths from the DEF's folder, and without the partition's LEF it mirrors the east
# partitions about the wrong edge, so the stream gets absolute paths
top_stream_lefs := $(abspath $(top_lefs))

top-final: top-route
	$(stage) pud_top final final.odb $(top_stages) flow/scripts/top_final.tcl build/pud_top/fix.stamp \
	    -- openroad -exit flow/scripts/top_final.tcl
	$(stage) pud_top gds final.gds flow/scripts/gds.py build/pud_top/final.stamp $(top_stream_lefs) $(top_cell_gds) \
	    $(top_part_gds) -- $(PYTHON_EXE) flow/scripts/gds.py build/pud_top/final.def \
	    $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt build/pud_top/final.gds '$(top_black_boxes)' $(top_stream_lefs) \
	    $(top_cell_gds) $(top_part_gds)
	$(stage) pud_top final_image final.png flow/scripts/image.py build/pud_top/final.stamp \
	    -- $(PYTHON_EXE) flow/scripts/image.py build/pud_top/final.def build/pud_top/final.png $(top_stream_lefs)

# checks that CI runs on the partition
ci-flow: ci-checks check-floorplan

ci-checks: part-global-place
	$(stage) pud_part ci_checks - $(part_common) flow/scripts/ci_checks.tcl build/pud_part/global_place.stamp \
	    -- openroad -exit flow/scripts/ci_checks.tcl

check-floorplan: part-global-place
	$(PYTHON) scripts/check_floorplan.py --settings flow/pud_part.cfg.tcl --interface doc/interface.rst \
	    --floorplan build/pud_part/scan.def --placed build/pud_part/global_place.def \
	    --lef $(part_lefs)

clean-flow:
	rm -rf build/pud_part build/pud_top

# the late change, on copies of the frozen sources and databases, and the hand-off views
include flow/eco.mk
include flow/eco_flow.mk
include flow/handoff.mk
include flow/lp.mk

# own checks of the targets that sign-off does not measure
check-scan: part-final top-final
	$(PYTHON) scripts/check_scan.py --level pud_part
	$(PYTHON) scripts/check_scan.py --level pud_top

check-flat:
	scripts/check_flat_timing.sh

check-targets:
	$(PYTHON) scripts/check_targets.py

check-reset:
	$(PYTHON) scripts/check_xreset.py

check-latency:
	$(PYTHON) scripts/check_latency.py

# cores for each sign-off run, so that runs side by side do not oversubscribe the machine
SIGNOFF_JOBS ?= 4

# whole sign-off: every level rebuilt to GDS, the command at each level, then the own checks (run with make -k)
signoff-part: part-views
	signoff run -j $(SIGNOFF_JOBS) signoff/pud_part.toml --record

# the bump feed points follow the routed top's straps, and sign-off reads the committed copy
top-sources: top-final
	cp build/pud_top/power_sources.toml signoff/pud_top.power.toml

signoff-top: top-final signoff-part
	cmp -s build/pud_top/power_sources.toml signoff/pud_top.power.toml || \
	    { echo "signoff/pud_top.power.toml differs from the routed top's feed points: make top-sources"; exit 1; }
	signoff run -j $(SIGNOFF_JOBS) signoff/pud_top.toml --record

# the own checks on the ECO design: its databases, its sign-off runs' extractions and its patched sources
check-targets-eco:
	$(PYTHON) scripts/check_targets.py --part-netlist build/pud_part_eco/final.v --top-netlist build/pud_top_eco/final.v \
	    --part-def build/pud_part_eco/final.def --top-def build/pud_top_eco/final.def \
	    --flat-top-netlist build/signoff/pud_top_eco/layout/final.v \
	    --flat-part-netlist build/signoff/pud_part_eco/layout/final.v \
	    --top-spef-dir build/signoff/pud_top_eco/parasitics --part-spef-dir build/signoff/pud_part_eco/parasitics \
	    --part-report build/signoff/pud_part_eco/report.json --top-report build/signoff/pud_top_eco/report.json \
	    --out build/targets/targets_eco

check-reset-eco: eco-src
	$(PYTHON) scripts/check_xreset.py --source build/eco/src --out build/xcheck/xreset_eco

check-latency-eco: eco-src
	$(PYTHON) scripts/check_latency.py --source build/eco/src --build build/tb/latency_eco

# the sign-off runs and the own checks that need no sign-off output go side by side (make -j), then the checks
# that read the sign-off runs' extractions; every check runs whatever the verdicts, and the target fails if any did
signoff:
	$(MAKE) -k signoff-part signoff-top signoff-part-eco signoff-top-eco check-scan check-scan-eco \
	    check-reset check-latency check-reset-eco check-latency-eco; runs=$$?; \
	$(MAKE) -k check-flat check-targets check-flat-eco check-targets-eco; checks=$$?; \
	echo "make signoff: sign-off runs and first checks exit $$runs, flat and targets checks exit $$checks"; \
	test $$runs = 0 -a $$checks = 0
