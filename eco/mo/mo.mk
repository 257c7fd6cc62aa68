# RELEASE 2.2: A METAL-ONLY CHANGE OF RELEASE 2.1'S TOP
# The sources are release 2.1's with the patches of eco/mo/ applied to a
# copy. The layout is release 2.1's routed top with the change list of
# eco/mo/ applied on spare cells and new wiring.
MO_DIR := build/mo
MO_SRC := $(MO_DIR)/src
mo_patches := $(sort $(wildcard eco/mo/*.patch))

# SOURCES
$(MO_DIR)/stamps/src: FORCE
	+$(MAKE) --no-print-directory lp-grade-src
	$(call content_stamp,$@,$(mo_patches) $$(find build/lp/src/rtl build/lp/src/tb -type f | sort),)

$(MO_SRC)/applied: $(MO_DIR)/stamps/src
	@rm -rf $(MO_SRC)
	@mkdir -p $(MO_SRC)
	@cp -r build/lp/src/rtl build/lp/src/tb $(MO_SRC)/
	@for patch in $(mo_patches); do \
	  echo "applying $$patch"; \
	  patch -d $(MO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@touch $@

mo-src: $(MO_SRC)/applied

.PHONY: mo-src
