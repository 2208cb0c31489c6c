# content stamps
# A stage depends on its stamp, which holds the hash of the stage's input files and of the variables that its
# recipe passes. The stamp is remade on every run but written only when that hash changes, so new dates alone
# rerun nothing. Its recipe line starts with +, so that make -n, -q and -t compare content as well. A stamp
# does not see the text of a recipe, so every recipe takes its variables and options from a list that its
# stamp's values name too, and an edit to that list reruns the stage.
STAMPS = $(BUILD)/stamps

.PHONY: FORCE
FORCE:

# $(call stamp,NAME,FILES,VALUES) defines $(STAMPS)/NAME
stamp = $(eval $(call stamp_rule,$(1),$(2),$(3)))

define stamp_rule
$(STAMPS)/$(1): $(2) FORCE
	+@$$(stamp_update)
$(STAMPS)/$(1): private export STAMP_FILES = $(2)
$(STAMPS)/$(1): private export STAMP_VALUES = $(3)
endef

# The files are read again only when a name, size or date differs from the last hash, because the kit, the
# tools and the databases take seconds to read. A missing file hashes as its error message, which a dry run
# meets for the outputs it has not made.
stamp_update = set -e; mkdir -p $(@D); \
	dates=$$(stat -L -c '%n %s %y' $$STAMP_FILES 2>&1; echo "$$STAMP_VALUES"); \
	if [ -f $@ ] && [ -f $@.dates ] && [ "$$dates" = "$$(< $@.dates)" ]; then exit 0; fi; \
	{ sha256sum $$STAMP_FILES 2>&1; echo "$$STAMP_VALUES"; } | sha256sum | cut -c 1-64 > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi; \
	echo "$$dates" > $@.dates
