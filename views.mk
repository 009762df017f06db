# HAND-OFF VIEWS
# make views writes the views of both levels into one folder from their final
# databases, with a manifest, and make views-check reads each view back as
# chip integration would. DESIGN-views and DESIGN-views-check do one level.
# Nothing is rebuilt here: a database that is missing, or older than this
# checkout's inputs, stops the target before the folder is touched.
# VIEWS_CHECK_DIR points the read-back at another folder of views.
VIEWS_DIR        ?= $(BUILD)/views
VIEWS_CHECK_DIR  ?= $(VIEWS_DIR)
VIEWS_CHECK_WORK ?= $(BUILD)/views-check
VIEWS_CORNERS    := slow typical fast
VIEWS_MODES      := func shift
# Levels whose LEF, Liberty and SPEF come from their own abstract stage
ABSTRACT_DESIGNS := mc_channel

# The timer's warnings that the SDC read-back accepts, with their reasons
include tools/views.mk

export VIEWS_CHECK_DIR VIEWS_CHECK_WORK VIEWS_CORNERS VIEWS_MODES VIEWS_ACCEPTED_WARNINGS

# $(call views_verdict,DESIGNS,LOG): one line for each view, then the verdict
views_verdict = VIEWS_STEP=verdict VIEWS_DESIGNS="$(1)" $(LAYOUT) scripts/check_views.tcl > $(2) 2>&1; \
  status=$$?; grep -E '^VIEWS? ' $(2) || echo "VIEWS VERDICT FAIL the verdict stopped, see $(2)"; \
  grep -q '^VIEWS VERDICT PASS' $(2) && exit $$status; exit 1

ifndef DESIGN
.PHONY: views views-check $(addsuffix -views,$(DESIGNS)) $(addsuffix -views-check,$(DESIGNS))

# Every level's databases are checked before any view is written.
views:
	@$(foreach design,$(DESIGNS),$(MAKE) --no-print-directory DESIGN=$(design) views-ready &&) true
	@$(foreach design,$(DESIGNS),$(MAKE) --no-print-directory DESIGN=$(design) views &&) true

$(addsuffix -views,$(DESIGNS)): %-views:
	@$(MAKE) --no-print-directory DESIGN=$* views

# Every level is read back, even after one has failed, and one verdict
# judges them all.
views-check:
	@$(foreach design,$(DESIGNS),$(MAKE) --no-print-directory DESIGN=$(design) views-read;)
	@$(call views_verdict,$(DESIGNS),$(VIEWS_CHECK_WORK)/verdict.log)

$(addsuffix -views-check,$(DESIGNS)): %-views-check:
	@$(MAKE) --no-print-directory DESIGN=$* views-check

else
.PHONY: views views-ready views-read views-check

views_final    := $(word 2,$(subst _, ,$(FINAL_STAGE)))
views_database := $(RESULTS_DIR)/$(FINAL_STAGE).odb
views_abstract := $(filter $(DESIGN),$(ABSTRACT_DESIGNS))
views_chain    := synth floorplan pdn scan place cts route final $(filter eco,$(views_final)) $(if $(views_abstract),abstract)
views_work     := $(RESULTS_DIR)/views
views_files    := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
  $(foreach corner,$(VIEWS_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(DESIGN).$(mode).sdc)

# Files of the final stage, and of the abstract stage where it writes the views
views_sources := $(views_database) $(addprefix $(RESULTS_DIR)/$(FINAL_STAGE).,def gds v) \
  $(if $(views_abstract),$(RESULTS_DIR)/abstract/$(DESIGN).lef \
    $(foreach corner,$(VIEWS_CORNERS),$(RESULTS_DIR)/abstract/$(DESIGN)_$(corner).lib $(RESULTS_DIR)/abstract_$(corner).spef))

# What the stamp rule of the Makefile would write now for a stage. The two
# must stay alike, or every database reads as out of date.
views_stamp = { sha256sum $(sort $($(1)_inputs)); echo '$(TOOL_VERSIONS)'; $(if $(strip $($(1)_values)),echo '$(strip $($(1)_values))';) }

views_rebuild := make $(DESIGN)-gds$(if $(views_abstract), $(DESIGN)-abstract)

# $(call views_older,FILE,THAN)
views_older = [ $(1) -nt $(2) ] || { echo "views: $(1) is older than $(2), so it is out of date ($(views_rebuild) brings it up to date)"; exit 1; };

# READY
views-ready:
ifneq ($(views_abstract),)
ifneq ($(ABSTRACT_SOURCE),$(FINAL_STAGE).odb)
	@echo "views: the abstract of $(DESIGN) reads $(ABSTRACT_SOURCE), not the final stage $(FINAL_STAGE).odb"; exit 1
endif
endif
	@for file in $(views_sources); do \
	  [ -s $$file ] || { echo "views: $$file is missing, so no view of $(DESIGN) is written ($(views_rebuild) builds it)"; exit 1; }; \
	done
	@$(foreach stage,$(views_chain),$(call views_stamp,$(stage)) 2>/dev/null | cmp -s - $(STAMPS)/$(stage).sha || \
	  { echo "views: the inputs of the $(stage) stage of $(DESIGN) differ from those of $(STAMPS)/$(stage).sha, so $(views_database) is out of date with this checkout ($(views_rebuild) brings it up to date)"; exit 1; };)
	@$(call views_older,$(views_database),$(STAMPS)/$(views_final).sha) \
	  $(call views_older,$(RESULTS_DIR)/$(FINAL_STAGE).v,$(STAMPS)/$(views_final).sha) \
	  $(call views_older,$(RESULTS_DIR)/$(FINAL_STAGE).gds,$(views_database)) \
	  $(foreach gds,$(EXTRA_GDS),$(call views_older,$(RESULTS_DIR)/$(FINAL_STAGE).gds,$(gds))) \
	  $(foreach file,$(filter $(RESULTS_DIR)/abstract%,$(views_sources)),$(call views_older,$(file),$(STAMPS)/abstract.sha)) true

# WRITE
# The partition's abstract stage already writes each corner's Liberty and
# SPEF in a session with that corner alone, so those are taken as they are.
# The top's are written the same way by scripts/write_views.tcl. Each view
# goes to a work folder first, and into VIEWS_DIR only when all are there.
comma := ,
views_line = printf '%-24s %-40s %-34s %-8s %s\n' '$(1)' '$(2)' '$(3)' "$(4)" "$(5)";
views_row  = $(call views_line,$(1),$(2),$(3),$$commit,$$tree)

define views_notes
Each Liberty was written in a session with its corner alone loaded, from the
func SDC without its set_driving_cell line, and each corner's SPEF is the
extraction made in that session. The SDC files source the sign-off
command's sdc.tcl for their port budgets. The build stamps of every
database matched the checkout's inputs when the views were written, so each
came from the commit named, with uncommitted changes where the tree is
marked modified.
endef
export views_notes

views: views-ready
	@rm -rf $(views_work)
	@mkdir -p $(views_work) $(LOGS)
	@echo "views: $(DESIGN) from $(views_database)"
ifneq ($(views_abstract),)
	@cp $(RESULTS_DIR)/abstract/$(DESIGN).lef $(views_work)/
	@$(foreach corner,$(VIEWS_CORNERS),cp $(RESULTS_DIR)/abstract/$(DESIGN)_$(corner).lib $(views_work)/ && \
	  cp $(RESULTS_DIR)/abstract_$(corner).spef $(views_work)/$(DESIGN)_$(corner).spef &&) true
else
	@grep -v set_driving_cell $(SDC_FILE) > $(RESULTS_DIR)/views.sdc
	@$(foreach corner,$(VIEWS_CORNERS),echo "views: $(DESIGN) $(corner)" && \
	  VIEWS_CORNER=$(corner) VIEWS_SOURCE=$(FINAL_STAGE).odb VIEWS_SDC=$(RESULTS_DIR)/views.sdc VIEWS_WORK=$(views_work) \
	  $(LAYOUT) scripts/write_views.tcl > $(LOGS)/views_$(corner).log 2>&1 || \
	  { echo "views: the $(corner) session of $(DESIGN) failed, see $(LOGS)/views_$(corner).log"; exit 1; };)
endif
	@cp $(RESULTS_DIR)/$(FINAL_STAGE).gds $(views_work)/$(DESIGN).gds
	@cp $(RESULTS_DIR)/$(FINAL_STAGE).v $(views_work)/$(DESIGN).v
	@$(foreach mode,$(VIEWS_MODES),cp constraints/$(DESIGN).$(mode).sdc $(views_work)/ &&) true
	@for file in $(views_files); do \
	  [ -s $(views_work)/$$file ] || { echo "views: $$file of $(DESIGN) was not written, so $(VIEWS_DIR) is left as it was"; exit 1; }; \
	done
	@commit=$$(git rev-parse --short HEAD); \
	  tree=$$([ -z "$$(git status --porcelain)" ] && echo clean || echo modified); \
	  { $(call views_row,$(DESIGN).gds,GDS$(if $(EXTRA_GDS), with the partitions merged),$(views_database)) \
	    $(call views_row,$(DESIGN).lef,LEF abstract,$(views_database)) \
	    $(foreach corner,$(VIEWS_CORNERS),$(call views_row,$(DESIGN)_$(corner).lib,Liberty at the $(corner) corner$(comma) func,$(views_database))) \
	    $(call views_row,$(DESIGN).v,netlist,$(views_database)) \
	    $(foreach corner,$(VIEWS_CORNERS),$(call views_row,$(DESIGN)_$(corner).spef,SPEF at the $(corner) corner,$(views_database))) \
	    $(foreach mode,$(VIEWS_MODES),$(call views_row,$(DESIGN).$(mode).sdc,SDC$(comma) $(mode) mode,constraints/$(DESIGN).$(mode).sdc)) \
	  } > $(views_work).rows
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(addprefix $(VIEWS_DIR)/,$(views_files))
	@mv $(addprefix $(views_work)/,$(views_files)) $(VIEWS_DIR)/
	@{ printf '%s\n\n' "Aisne-MC hand-off views"; \
	  $(call views_line,file,view,database,commit,tree) \
	  $(call views_line,----,----,--------,------,----) \
	  for design in $(DESIGNS); do \
	    if [ $$design = $(DESIGN) ]; then cat $(views_work).rows; \
	    else grep -E "^$$design[._]" $(VIEWS_DIR)/MANIFEST.txt 2>/dev/null || true; fi; \
	  done; \
	  printf '\n%s\n' "$$views_notes"; \
	} > $(VIEWS_DIR)/MANIFEST.txt.new
	@mv $(VIEWS_DIR)/MANIFEST.txt.new $(VIEWS_DIR)/MANIFEST.txt
	@rm -rf $(views_work) $(views_work).rows
	@echo "views: $(words $(views_files)) views of $(DESIGN) in $(VIEWS_DIR), listed in $(VIEWS_DIR)/MANIFEST.txt"


# READ BACK
# One session for each kind of view, each printing a VIEW line for every view
# that it judges; the verdict fails every view without a line. The top is
# read with its partitions' views from the same folder.
views_upper = $(subst slow,SLOW,$(subst typical,TYPICAL,$(subst fast,FAST,$(1))))
views_block_libs = $(foreach partition,$(PARTITION_CELLS),$(VIEWS_CHECK_DIR)/$(partition)_$(1).lib) \
  $(filter-out $(addprefix %/,$(addsuffix _$(1).lib,$(PARTITION_CELLS))),$(EXTRA_LIBS_$(call views_upper,$(1))))
views_block_lefs = $(foreach partition,$(PARTITION_CELLS),$(VIEWS_CHECK_DIR)/$(partition).lef) \
  $(filter-out $(addprefix %/,$(addsuffix .lef,$(PARTITION_CELLS))),$(EXTRA_LEFS))
views_read_work = $(VIEWS_CHECK_WORK)/$(DESIGN)

views-read:
	@rm -rf $(views_read_work)
	@mkdir -p $(views_read_work)
	@$(GDS_PYTHON) scripts/check_gds.py --gds $(VIEWS_CHECK_DIR)/$(DESIGN).gds --top $(DESIGN) \
	  --def $(RESULTS_DIR)/$(FINAL_STAGE).def $(addprefix --child ,$(PARTITION_CELLS)) > $(views_read_work)/gds.log 2>&1 || true
	@$(foreach corner,$(VIEWS_CORNERS),VIEWS_STEP=abstract VIEWS_CORNER=$(corner) VIEWS_DEF=$(RESULTS_DIR)/$(FINAL_STAGE).def \
	  $(LAYOUT) scripts/check_views.tcl > $(views_read_work)/abstract_$(corner).log 2>&1 || true;)
	@$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(if $(filter slow,$(corner)),$(VIEWS_MODES),func), \
	  VIEWS_STEP=netlist VIEWS_CORNER=$(corner) VIEWS_MODE=$(mode) \
	  VIEWS_BLOCK_LIBS="$(strip $(call views_block_libs,$(corner)))" VIEWS_BLOCK_LEFS="$(strip $(views_block_lefs))" \
	  $(LAYOUT) scripts/check_views.tcl > $(views_read_work)/netlist_$(corner)_$(mode).log 2>&1 || true;))

views-check: views-read
	@$(call views_verdict,$(DESIGN),$(views_read_work)/verdict.log)
endif
