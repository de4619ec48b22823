# Metal revision: copies of the released sources under build/metal with the
# patches of eco/metal applied (paths from the top of the checkout, -p1)

METAL_DIR := build/metal
METAL_DESIGN := designs/dufftown_scu_metal.json
METAL_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')
METAL_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["bench"]["files"]))')

# Released files and patch of each group
METAL_FILES_rtl := $(patsubst $(METAL_DIR)/%,%,$(METAL_RTL))
METAL_PATCH_rtl := eco/metal/rtl.patch
METAL_FILES_model := model/README.rst model/scu_model.py model/test_scu_model.py
METAL_PATCH_model := eco/metal/model.patch
METAL_FILES_unit := $(wildcard tests/unit/*.sv tests/unit/*.rst)
METAL_PATCH_unit := eco/metal/unit.patch
METAL_FILES_tb := $(patsubst $(METAL_DIR)/%,%,$(METAL_BENCH))
METAL_PATCH_tb := $(wildcard eco/metal/tb.patch)

METAL_MODEL := $(addprefix $(METAL_DIR)/,$(METAL_FILES_model))
METAL_UNIT := $(addprefix $(METAL_DIR)/,$(METAL_FILES_unit))

.PHONY: metal-sources metal-model-test metal-lint

metal-sources: $(METAL_RTL) $(METAL_BENCH) $(METAL_MODEL) $(METAL_UNIT)
	test "$(METAL_FILES_rtl)" = "$(RTL)" || (echo "$(METAL_DESIGN) does not list a copy of each RTL file of design.json"; false)

# A group is copied again when the content of a released file or of its patch
# changes, or when a copy no longer matches what was made, whatever the dates
$(METAL_DIR)/%.sums: FORCE
	mkdir -p $(@D)
	sha256sum $(METAL_FILES_$*) $(METAL_PATCH_$*) >$@.new
	if cmp -s $@.new $@ && sha256sum --quiet --status -c $(METAL_DIR)/$*.made 2>/dev/null; then rm $@.new; else mv $@.new $@; fi

# $(call metal_copy,GROUP)
define metal_copy
rm -rf $(addprefix $(METAL_DIR)/,$(sort $(dir $(METAL_FILES_$(1)))))
mkdir -p $(METAL_DIR)
cp --parents $(METAL_FILES_$(1)) $(METAL_DIR)/
$(if $(METAL_PATCH_$(1)),patch -s -d $(METAL_DIR) -p1 --no-backup-if-mismatch <$(METAL_PATCH_$(1)))
sha256sum $(addprefix $(METAL_DIR)/,$(METAL_FILES_$(1))) >$(METAL_DIR)/$(1).made
endef

$(METAL_RTL) &: $(METAL_DIR)/rtl.sums
	$(call metal_copy,rtl)

$(METAL_BENCH) &: $(METAL_DIR)/tb.sums
	$(call metal_copy,tb)

$(METAL_MODEL) &: $(METAL_DIR)/model.sums
	$(call metal_copy,model)

$(METAL_UNIT) &: $(METAL_DIR)/unit.sums
	$(call metal_copy,unit)

metal-model-test: $(METAL_MODEL)
	$(PYTHON) -m pytest -q $(METAL_DIR)/model

metal-lint: $(METAL_RTL)
	$(MAKE) --no-print-directory lint RTL="$(METAL_RTL)"
