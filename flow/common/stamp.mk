# CONTENT STAMPS
# A stamp file is rewritten only when the hashes of a stage's inputs or its
# settings change, so make reruns a stage on content and never on dates.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$3'; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs changed: $1"; fi
endef

.PHONY: FORCE
FORCE:
