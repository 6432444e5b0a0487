# ==============================================================================
# reference.mk
# Reference tables of released layouts and the views CI makes from them
# ==============================================================================

REFERENCE        := tests/cases/reference
REFERENCE_SCRIPT := flow/common/reference_tables.py
REFERENCE_TABLES := layer_pair_abstract.txt layer_pair_spares_outline.txt hitorg_idle_status_outline.txt \
                    layer_pair_g125_abstract.txt
CI_REFERENCE     := $(CI)/reference

# ------------------------------------------------------------------------------
# Tables from a routed build
# ------------------------------------------------------------------------------

# make reference-tables reads the routed layouts in BUILD and rewrites the
# four tables. It builds nothing, so make signoff or the levels' own targets
# must have run first. REFERENCE_COMMIT and REFERENCE_RUN name the build.
REFERENCE_COMMIT ?= $(shell git rev-parse --short HEAD)
REFERENCE_RUN    ?= a clean build
REFERENCE_FROM    = routed build of commit $(REFERENCE_COMMIT) ($(REFERENCE_RUN))

# $(call reference_abstract,TABLE,TITLE,FOLDER,FOLDER NAME)
define reference_abstract
	python3 $(REFERENCE_SCRIPT) abstract --out $(1) --title "$(2)" --source "$(REFERENCE_FROM), $(4) after 9_fill" \
	    --lef $(3)/layer_pair.lef --lib slow=$(3)/layer_pair_slow.lib --lib typ=$(3)/layer_pair_typ.lib \
	    --lib fast=$(3)/layer_pair_fast.lib --chains $(3)/reports/5_stitch_chains.txt
endef

# $(call reference_tables,FOLDER)
define reference_tables
	@mkdir -p $(1)
	$(call reference_abstract,$(1)/layer_pair_abstract.txt,Release 1.0 partition abstract,$(LP),build/layer_pair)
	python3 $(REFERENCE_SCRIPT) outline --out $(1)/layer_pair_spares_outline.txt \
	    --title "Release 1.2 partition die and pins" \
	    --source "$(REFERENCE_FROM), build/spares/layer_pair/layer_pair.def" --def $(SPL)/layer_pair.def
	python3 $(REFERENCE_SCRIPT) outline --out $(1)/hitorg_idle_status_outline.txt \
	    --title "Release 1.3 top die and pins" --source "$(REFERENCE_FROM), build/idle_status/final.def" \
	    --def $(IS)/final.def
	$(call reference_abstract,$(1)/layer_pair_g125_abstract.txt,Release 2.0 partition abstract,$(G125_LP),build/g125/layout/layer_pair)
endef

.PHONY: reference-tables
reference-tables:
	$(call reference_tables,$(REFERENCE))

# The committed tables against those of the routed build in BUILD, row by
# row, wherever the released layouts are built again (make signoff, or a
# change to a shared script). The bad input is the build's abstract with one
# pin rectangle moved by 0.01 um.
REFERENCE_CHECK := $(BUILD)/checks/reference

.PHONY: reference-tables-check reference-tables-check-bad
reference-tables-check:
	$(call reference_tables,$(REFERENCE_CHECK))
	@status=0; for table in $(REFERENCE_TABLES); do \
	    python3 $(REFERENCE_SCRIPT) compare $(REFERENCE)/$$table $(REFERENCE_CHECK)/$$table || status=1; \
	done; exit $$status

reference-tables-check-bad:
	@mkdir -p $(REFERENCE_CHECK)/bad
	$(call reference_abstract,$(REFERENCE_CHECK)/bad/layer_pair_abstract.txt,Release 1.0 partition abstract,$(LP),build/layer_pair)
	@python3 -c "import re,sys; p=sys.argv[1]; t=open(p).read(); \
	    t=re.sub(r'^(rect  \S+  \S+  )([0-9.]+)', lambda m: m.group(1) + '%.2f' % (float(m.group(2)) + 0.01), \
	    t, count=1, flags=re.M); open(p, 'w').write(t)" $(REFERENCE_CHECK)/bad/layer_pair_abstract.txt
	@if python3 $(REFERENCE_SCRIPT) compare $(REFERENCE)/layer_pair_abstract.txt \
	        $(REFERENCE_CHECK)/bad/layer_pair_abstract.txt; then \
	    echo "[reference] the moved pin rectangle was not found"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Views for CI
# ------------------------------------------------------------------------------

# The partition's LEF, a Liberty view a corner and the chain lengths, with
# every timing table at the reference table's nominal point
# $(call reference_views,TABLE,FOLDER)
define reference_views
	@mkdir -p $(2)
	python3 $(REFERENCE_SCRIPT) views $(1) --lef $(2)/layer_pair.lef --lib slow=$(2)/layer_pair_slow.lib \
	    --lib typ=$(2)/layer_pair_typ.lib --lib fast=$(2)/layer_pair_fast.lib --chains $(2)/chains.txt
endef

REFERENCE_LP_VIEWS   := $(CI_REFERENCE)/layer_pair
REFERENCE_G125_VIEWS := $(CI_REFERENCE)/layer_pair_g125
REFERENCE_VIEW_FILES := layer_pair.lef layer_pair_slow.lib layer_pair_typ.lib layer_pair_fast.lib chains.txt

$(addprefix $(REFERENCE_LP_VIEWS)/,$(REFERENCE_VIEW_FILES)) &: $(REFERENCE)/layer_pair_abstract.txt $(REFERENCE_SCRIPT)
	$(call reference_views,$<,$(REFERENCE_LP_VIEWS))

$(addprefix $(REFERENCE_G125_VIEWS)/,$(REFERENCE_VIEW_FILES)) &: $(REFERENCE)/layer_pair_g125_abstract.txt $(REFERENCE_SCRIPT)
	$(call reference_views,$<,$(REFERENCE_G125_VIEWS))

$(CI_REFERENCE)/layer_pair_spares.def: $(REFERENCE)/layer_pair_spares_outline.txt $(REFERENCE_SCRIPT)
	@mkdir -p $(dir $@)
	python3 $(REFERENCE_SCRIPT) def $< --out $@

$(CI_REFERENCE)/hitorg_idle_status.def: $(REFERENCE)/hitorg_idle_status_outline.txt $(REFERENCE_SCRIPT)
	@mkdir -p $(dir $@)
	python3 $(REFERENCE_SCRIPT) def $< --out $@

# The top's flow on a partition's views from the table
# $(call reference_top_views,FOLDER)
reference_top_views = HITORG_PARTITION_LEF=$(1)/layer_pair.lef HITORG_PARTITION_LIB_SLOW=$(1)/layer_pair_slow.lib \
                      HITORG_PARTITION_LIB_FAST=$(1)/layer_pair_fast.lib HITORG_PARTITION_CHAINS=$(1)/chains.txt

# The sign-off configurations name the partition's views in the build
# folder, so the early run finds the table's views there. They are dated
# 1970, so that any target that needs the routed views builds them anew.
# $(call reference_install,FROM,TO)
define reference_install
	@mkdir -p $(2)
	@for view in layer_pair.lef layer_pair_slow.lib layer_pair_typ.lib layer_pair_fast.lib; do \
	    cp $(1)/$$view $(2)/$$view && touch -d @0 $(2)/$$view; \
	done
endef
