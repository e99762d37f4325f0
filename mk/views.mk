# HAND-OFF VIEWS
# Every view comes from the routed database that make signoff judges. VIEWS_ODB, VIEWS_GDS and
# VIEWS_SPEF_SS, VIEWS_SPEF_TT and VIEWS_SPEF_FF name others, for example a copy. The large views
# stay in the build folder. The LEF, Liberty and SDC views are committed in views/, and the sign-off
# configuration holds them equal to the ones built here.
VIEWS_ODB ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS_WORK ?= $(BUILD)/views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_SESSION = openroad -no_init -no_splash -threads 1 -exit
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_SOURCE = the routed database whose DEF has sha1 $$(cat $(VIEWS_WORK)/layout.sha1)

# The database and the GDS are named by their real paths, so that make views takes them as they
# are and never starts the flow. make signoff rebuilds them.
VIEWS_DB = $(or $(realpath $(VIEWS_ODB)),views-no-database)
VIEWS_STREAM = $(or $(realpath $(VIEWS_GDS)),views-no-gds)

.PHONY: views views-compare views-commit views-no-database views-no-gds

views-no-database:
	@echo "views: there is no database $(VIEWS_ODB)"; exit 1

views-no-gds:
	@echo "views: there is no GDS $(VIEWS_GDS)"; exit 1

views: $(VIEWS_WORK)/bohinj_lfs.gds $(VIEWS_WORK)/bohinj_lfs.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/spef/bohinj_lfs_$(corner).spef) \
  $(VIEWS_WORK)/bohinj_lfs.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/bohinj_lfs_func_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/$(mode).sdc)
	@echo "views: built in $(VIEWS_WORK) from $(VIEWS_DB)"

# DATABASE
# The views name the database by the hash of its layout as DEF. The database file itself differs
# between two builds of the same layout in different folders (the tree stage of the second full
# pass and of release 1.0: other file hashes, one DEF hash), so its own hash would fail the
# rebuilt check on every build but the one whose views were committed.
$(VIEWS_WORK)/layout.sha1: $(VIEWS_DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\n' $< $(VIEWS_WORK)/layout.def > $(VIEWS_WORK)/layout.tcl
	$(VIEWS_SESSION) $(VIEWS_WORK)/layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 || \
	  { tail -3 $(VIEWS_WORK)/layout.log; exit 1; }
	sha1sum $(VIEWS_WORK)/layout.def | cut -c1-12 > $@.tmp
	rm -f $(VIEWS_WORK)/layout.def
	mv $@.tmp $@

# GDS AND NETLIST
# The GDS is the flow's own, with fill, streamed from the same database.
$(VIEWS_WORK)/bohinj_lfs.gds: $(VIEWS_STREAM)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_WORK)/bohinj_lfs.v: $(VIEWS_DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@.tmp > $(VIEWS_WORK)/netlist.tcl
	$(VIEWS_SESSION) $(VIEWS_WORK)/netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1
	mv $@.tmp $@

# PARASITICS
# OpenRCX extracts the database with the platform's rules, so that make views gives the same
# views from the same database whether or not a sign-off run came first. VIEWS_SPEF_SS,
# VIEWS_SPEF_TT and VIEWS_SPEF_FF name other extractions, for example sign-off's. The rules have
# one process corner, so SS, TT and FF get the same file. A .source file beside each says which
# was used.
VIEWS_SPEF_FOUND = $(VIEWS_SPEF_$(1))

$(VIEWS_WORK)/spef/extracted.spef: $(VIEWS_DB)
	mkdir -p $(@D)
	ODB=$< OUT=$@.tmp FLOW_HOME=$(FLOW_HOME) $(VIEWS_SESSION) scripts/views_extract.tcl > $(@D)/extract.log 2>&1
	mv $@.tmp $@

define views_spef_rule
$(VIEWS_WORK)/spef/bohinj_lfs_$(1).spef: $(VIEWS_DB) \
  $(or $(call VIEWS_SPEF_FOUND,$(1)),$(VIEWS_WORK)/spef/extracted.spef)
	mkdir -p $$(@D)
	cp $(or $(call VIEWS_SPEF_FOUND,$(1)),$(VIEWS_WORK)/spef/extracted.spef) $$@
	echo "$(if $(call VIEWS_SPEF_FOUND,$(1)),sign-off extraction,OpenRCX extraction with the platform rules)" > $$(@:.spef=.source)
	echo "views: $(1) parasitics from $(or $(call VIEWS_SPEF_FOUND,$(1)),OpenRCX with the platform rules)"
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_spef_rule,$(corner))))

# LEF
$(VIEWS_WORK)/bohinj_lfs.lef: $(VIEWS_DB) $(VIEWS_WORK)/layout.sha1 scripts/views_lef.tcl
	mkdir -p $(@D)
	printf '%s\n' "Abstract of bohinj_lfs, written by make views from $(VIEWS_SOURCE)." > $@.header
	ODB=$< OUT=$@.tmp HEADER=$@.header \
	  $(VIEWS_SESSION) scripts/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 || { tail -3 $(VIEWS_WORK)/lef.log; exit 1; }
	mv $@.tmp $@

# LIBERTY
# The kit's clock gate arcs carry a condition on ENA and SE, so that OpenSTA passes no edge through
# a gate whose enable is held. The run-time copies of the sequential views drop it.
VIEWS_LIB_DIR := $(VIEWS_WORK)/kit
VIEWS_LIBS = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120 INVBUF_$(vt)VT_$(1)_nldm_220122 \
  OA_$(vt)VT_$(1)_nldm_211120 SIMPLE_$(vt)VT_$(1)_nldm_211120,$(KIT_LIB)/asap7sc7p5t_$(group).lib.gz) \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeregfile_64x64.lib

$(VIEWS_LIB_DIR)/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# write_timing_model counts the clock port's driving cell into every arc, so the abstract is
# written from the func constraints without set_driving_cell. The chip adds its own driver.
$(VIEWS_WORK)/sdc/func_model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@
	@if grep -q 'driving_cell' $@; then echo "views: $@ still sets a driving cell"; exit 1; fi

VIEWS_MACRO_NOTE := "The macro timing rests on the typical-only abstract views of fakeram_256x128 and" \
  "fakeregfile_64x64, so every figure through a macro is an estimate."

VIEWS_ALL_LIBS = $(sort $(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_LIBS,$(corner))))

$(VIEWS_WORK)/bohinj_lfs_func_%.lib: $(VIEWS_DB) $(VIEWS_WORK)/spef/bohinj_lfs_%.spef \
  $(VIEWS_WORK)/sdc/func_model.sdc $(VIEWS_WORK)/layout.sha1 $(VIEWS_ALL_LIBS) scripts/views_liberty.tcl
	printf '%s\n' \
	  "Timing abstract of bohinj_lfs, func mode, corner $*, written by make views from" \
	  "$(VIEWS_SOURCE) and the $$(cat $(VIEWS_WORK)/spef/bohinj_lfs_$*.source) of its parasitics." \
	  "Only this corner was loaded, and the func constraints were read without set_driving_cell." \
	  $(VIEWS_MACRO_NOTE) > $@.header
	ODB=$(VIEWS_DB) SPEF=$(VIEWS_WORK)/spef/bohinj_lfs_$*.spef SDC=$(VIEWS_WORK)/sdc/func_model.sdc \
	  LIBS="$(call VIEWS_LIBS,$*)" CORNER=$* OUT=$@.tmp HEADER=$@.header \
	  $(VIEWS_SESSION) scripts/views_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 || \
	  { tail -3 $(VIEWS_WORK)/liberty_$*.log; exit 1; }
	mv $@.tmp $@

# SDC
# The chip gets each mode's constraints resolved: the Tcl library that places the port budgets at the
# tree's mean arrival is part of the sign-off installation, not of the repository.
$(VIEWS_WORK)/%.sdc: constraints/%.sdc $(VIEWS_DB) $(VIEWS_WORK)/layout.sha1 scripts/views_sdc.tcl \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/spef/bohinj_lfs_$(corner).spef) $(VIEWS_ALL_LIBS)
	printf '%s\n' \
	  "$* mode of bohinj_lfs for chip integration, written by make views from the $* constraints" \
	  "and $(VIEWS_SOURCE). Each port budget refers to the register nearest the" \
	  "clock tree's mean arrival at SS, TT and FF, which changes with every layout." \
	  $(VIEWS_MACRO_NOTE) > $@.header
	ODB=$(VIEWS_DB) SDC=$< OUT=$@.tmp HEADER=$@.header \
	  $(foreach corner,$(VIEWS_CORNERS),SPEF_$(corner)=$(VIEWS_WORK)/spef/bohinj_lfs_$(corner).spef \
	    LIBS_$(corner)="$(call VIEWS_LIBS,$(corner))") \
	  $(VIEWS_SESSION) scripts/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || \
	  { tail -3 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	mv $@.tmp $@

# COMMIT
# Copies the small views into views/, where the sign-off configuration compares them.
views-commit: views
	cp $(VIEWS_WORK)/bohinj_lfs.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/bohinj_lfs_func_$(corner).lib) \
	  $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/$(mode).sdc) views/

# ABSTRACT AGAINST FLAT
# Times a few port paths on the routed database and on the committed abstract at each corner, and
# prints both slacks and their difference. It fails when a port or a path is missing on either side.
VIEWS_ABSTRACT ?= views/bohinj_lfs_func_CORNER.lib

views-compare: $(foreach corner,$(VIEWS_CORNERS),views-compare-$(corner))

views-compare-%: $(VIEWS_DB) $(VIEWS_WORK)/spef/bohinj_lfs_%.spef
	@mkdir -p $(VIEWS_WORK)/compare
	@rm -f $(VIEWS_WORK)/compare/*_$*.txt
	SIDE=flat ODB=$(VIEWS_DB) SPEF=$(VIEWS_WORK)/spef/bohinj_lfs_$*.spef LIBS="$(call VIEWS_LIBS,$*)" \
	  WRAPPER=$(VIEWS_WORK)/compare/top_$*.v REPORT=$(VIEWS_WORK)/compare/flat_$*.txt \
	  $(VIEWS_SESSION) scripts/views_compare.tcl > $(VIEWS_WORK)/compare/flat_$*.log 2>&1 || \
	  { tail -3 $(VIEWS_WORK)/compare/flat_$*.log; exit 1; }
	SIDE=abstract ABSTRACT=$(subst CORNER,$*,$(VIEWS_ABSTRACT)) WRAPPER=$(VIEWS_WORK)/compare/top_$*.v \
	  REPORT=$(VIEWS_WORK)/compare/abstract_$*.txt \
	  sta -no_init -no_splash -exit scripts/views_compare.tcl > $(VIEWS_WORK)/compare/abstract_$*.log 2>&1 || \
	  { tail -3 $(VIEWS_WORK)/compare/abstract_$*.log; exit 1; }
	@paste -d' ' $(VIEWS_WORK)/compare/flat_$*.txt $(VIEWS_WORK)/compare/abstract_$*.txt | \
	  awk -v corner=$* ' \
	    $$1 == "feed-through" && $$3 == "feed-through" { print "views-compare " corner ": feed-through paths flat " \
	      $$2 " abstract " $$4; if ($$2 != $$4) bad = 1; next } \
	    NF != 6 || $$1 != $$4 || $$2 != $$5 { print "views-compare " corner ": the reports do not line up"; bad = 1; next } \
	    $$3 == "none" || $$6 == "none" { print "views-compare " corner " " $$1 " " $$2 ": no path, flat " $$3 \
	      " abstract " $$6 " FAIL"; bad = 1; next } \
	    { printf "views-compare %s %s %s: flat %.1f abstract %.1f difference %+.1f ps\n", \
	        corner, $$1, $$2, $$3, $$6, $$6 - $$3 } \
	    END { exit bad }'
