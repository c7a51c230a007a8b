.PHONY: handoff handoff-eco

# views of one level under build/FOLDER/views, and the files that its hand-off copies under the level's name
handoff_views = $(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1)_func.sdc $(1)_shift.sdc
handoff_sources = $(addprefix build/$(2)/views/,$(call handoff_views,$(1))) $(addprefix build/$(2)/final.,v spef gds)
handoff_copy = cp $(addprefix build/$(2)/views/,$(call handoff_views,$(1))) build/handoff/$(3)/; \
    $(foreach type,v spef gds,cp build/$(2)/final.$(type) build/handoff/$(3)/$(1).$(type);)

# both levels into build/handoff/SET: $(1) the set, $(2) the partition's folder, $(3) the top's folder
define handoff_set
	$(stage) $(2) sdc views/pud_part_shift.sdc flow/platform.cfg.tcl flow/pud_part.cfg.tcl flow/pud_part.sdc \
	    flow/scripts/top_views.tcl flow/scripts/handoff_views.sh build/$(2)/final.odb build/$(2)/final.spef \
	    -- flow/scripts/handoff_views.sh pud_part
	$(stage) $(3) views views/pud_top.lef flow/platform.cfg.tcl flow/pud_top.cfg.tcl flow/pud_top.sdc \
	    flow/scripts/top_views.tcl flow/scripts/handoff_views.sh build/$(3)/final.odb build/$(3)/final.spef \
	    $(foreach corner,SS TT FF,build/$(2)/views/pud_part_$(corner).lib) \
	    -- flow/scripts/handoff_views.sh pud_top build/$(2)/views
	$(stage) handoff $(1) $(1)/SHA256SUMS $(call handoff_sources,pud_part,$(2)) $(call handoff_sources,pud_top,$(3)) \
	    -- bash -c 'set -e; rm -rf build/handoff/$(1); mkdir -p build/handoff/$(1); \
	    $(call handoff_copy,pud_part,$(2),$(1)) $(call handoff_copy,pud_top,$(3),$(1)) \
	    cd build/handoff/$(1); sha256sum * > SHA256SUMS'
endef

handoff: part-views top-final
	$(call handoff_set,frozen,pud_part,pud_top)

# the ECO flow writes its databases under the frozen flow's file names
handoff-eco:
	$(call handoff_set,eco,pud_part_eco,pud_top_eco)
