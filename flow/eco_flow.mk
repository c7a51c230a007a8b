# the late change, taken as an ECO on the frozen partition's routed database, and the frozen top around it
.PHONY: part-eco part-eco-synth part-eco-patch part-eco-route part-eco-final part-eco-views
.PHONY: top-eco signoff-part-eco signoff-top-eco check-scan-eco check-flat-eco

# the patched sources come from eco-src, so the list is taken when a recipe runs
ECO_SRC ?= build/eco/src
eco_rtl = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))
eco_part_common := $(part_common) flow/pud_part_eco.cfg.tcl
eco_liberty := $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

part-eco: part-eco-views

part-eco-synth: eco-src
	@test -n "$(eco_rtl)" || { echo "no patched sources in $(ECO_SRC)/rtl"; exit 1; }
	$(stage) pud_part_eco synth synth.v flow/platform.cfg.tcl flow/pud_part.cfg.tcl flow/pud_part_eco.cfg.tcl \
	    flow/scripts/synth.tcl $(eco_rtl) -- env RTL_FILES="$(eco_rtl)" yosys -c flow/scripts/synth.tcl

part-eco-patch: part-eco-synth part-final
	$(stage) pud_part_eco patch eco_patch.tcl flow/scripts/eco_cones.py build/pud_part/synth.v build/pud_part/final.v \
	    build/pud_part_eco/synth.v -- $(PYTHON) flow/scripts/eco_cones.py --module pud_part \
	    --frozen build/pud_part/synth.v --eco build/pud_part_eco/synth.v --layout build/pud_part/final.v \
	    --lef $(part_lefs) --liberty $(eco_liberty) \
	    --patch build/pud_part_eco/eco_patch.tcl --summary build/pud_part_eco/eco_cones.txt \
	    --proofs build/pud_part_eco/eco_proofs

part-eco-route: part-eco-patch
	$(stage) pud_part_eco detail_route detail_route.odb $(eco_part_common) flow/scripts/open_corners.tcl \
	    flow/scripts/eco_part.tcl flow/scripts/eco_route.tcl build/pud_part/final.stamp build/pud_part_eco/eco_patch.tcl \
	    -- openroad -exit flow/scripts/eco_part.tcl

# from the routed patch on, the frozen flow's own final stage, stream and views
part-eco-final: part-eco-route
	$(stage) pud_part_eco final final.odb $(eco_part_common) flow/scripts/open_corners.tcl flow/scripts/final.tcl \
	    flow/scripts/report.tcl build/pud_part_eco/detail_route.stamp -- openroad -exit flow/scripts/final.tcl
	$(stage) pud_part_eco gds final.gds flow/scripts/gds.py build/pud_part_eco/final.stamp \
	    -- $(PYTHON_EXE) flow/scripts/gds.py build/pud_part_eco/final.def $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    build/pud_part_eco/final.gds 'fake.*' $(part_lefs) $(part_gds)
	$(stage) pud_part_eco final_image final.png flow/scripts/image.py build/pud_part_eco/final.stamp \
	    -- $(PYTHON_EXE) flow/scripts/image.py build/pud_part_eco/final.def build/pud_part_eco/final.png $(part_lefs)

part-eco-views: part-eco-final
	$(stage) pud_part_eco views views/pud_part.lef $(eco_part_common) flow/scripts/views.tcl \
	    build/pud_part_eco/final.stamp flow/scripts/views.sh -- flow/scripts/views.sh

# the top keeps its netlist and placement, and reads the patched partition's views and stream
eco_top_stages := $(top_common) flow/pud_top_eco.cfg.tcl build/pud_part_eco/views/pud_part.lef \
    build/pud_part_eco/views/pud_part_SS.lib build/pud_part_eco/views/pud_part_FF.lib
eco_top_lefs := $(abspath $(part_lefs) build/pud_part_eco/views/pud_part.lef)

top-eco: part-eco-views top-final
	$(stage) pud_top_eco final final.odb $(eco_top_stages) flow/scripts/eco_top.tcl flow/scripts/eco_route.tcl \
	    build/pud_top/final.stamp build/pud_part_eco/views.stamp -- openroad -exit flow/scripts/eco_top.tcl
	$(stage) pud_top_eco gds final.gds flow/scripts/gds.py build/pud_top_eco/final.stamp $(eco_top_lefs) \
	    $(top_cell_gds) build/pud_part_eco/final.gds -- $(PYTHON_EXE) flow/scripts/gds.py build/pud_top_eco/final.def $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    build/pud_top_eco/final.gds 'fakeram7_256x32|fakeregfile_32x46' $(eco_top_lefs) $(top_cell_gds) \
	    build/pud_part_eco/final.gds
	$(stage) pud_top_eco final_image final.png flow/scripts/image.py build/pud_top_eco/final.stamp \
	    -- $(PYTHON_EXE) flow/scripts/image.py build/pud_top_eco/final.def build/pud_top_eco/final.png $(eco_top_lefs)

# sign-off of both levels on the patched databases, and the scan shift through the patched chains
signoff-part-eco: part-eco-views
	signoff run -j $(SIGNOFF_JOBS) signoff/pud_part_eco.toml --record

signoff-top-eco: top-eco signoff-part-eco
	cmp -s build/pud_top_eco/power_sources.toml signoff/pud_top.power.toml || \
	    { echo "signoff/pud_top.power.toml differs from the patched top's feed points"; exit 1; }
	signoff run -j $(SIGNOFF_JOBS) signoff/pud_top_eco.toml --record

check-scan-eco: part-eco-final top-eco
	$(PYTHON) scripts/check_scan.py --level pud_part --netlist build/pud_part_eco/final.v \
	    --chains build/pud_part_eco/scan_chains.txt --out build/targets/scan/pud_part_eco
	$(PYTHON) scripts/check_scan.py --level pud_top --netlist build/pud_top_eco/final.v \
	    --chains build/pud_top_eco/scan_chains.txt --part-netlist build/pud_part_eco/final.v \
	    --part-chains build/pud_part_eco/scan_chains.txt --out build/targets/scan/pud_top_eco

# flat timing of both patched levels, on the netlists and parasitics that sign-off wrote
check-flat-eco:
	scripts/check_flat_timing.sh --top-netlist build/signoff/pud_top_eco/layout/final.v \
	    --part-netlist build/signoff/pud_part_eco/layout/final.v --top-spef-dir build/signoff/pud_top_eco/parasitics \
	    --part-spef-dir build/signoff/pud_part_eco/parasitics --out build/targets/flat_eco
