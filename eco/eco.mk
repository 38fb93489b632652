# Release 1.4 sources: the released sources with the patches applied

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES ?= eco/rtl.patch $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_SOURCES := rtl tb model tests
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

# Copy the released sources and apply each patch. A hunk that applies only
# at an offset or with fuzz stops the stage, as one that does not apply.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(shell git ls-files $(ECO_SOURCES) 2>/dev/null)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	git ls-files -z $(ECO_SOURCES) | xargs -0 cp --parents -t $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_BUILD)/patch.log 2>&1 \
	        || { cat $(ECO_BUILD)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	    if grep -q "^Hunk" $(ECO_BUILD)/patch.log; then cat $(ECO_BUILD)/patch.log; echo "eco: $$patch applies only with offsets or fuzz"; exit 1; fi; \
	    sed "s|^|$$patch: |" $(ECO_BUILD)/patch.log; \
	done
	@touch $@
