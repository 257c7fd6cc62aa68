# Runs repeat exactly only at a fixed thread count.
THREADS := 8
export THREADS

include tools/tools.mk
include flow/common/stamp.mk
include flow/common/kit.mk
include flow/common/stages.mk

PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)

.DEFAULT_GOAL := place-way

# KIT
kit: $(KIT_STAMP)

# WAY PARTITION
include flow/btb_way/config.mk
$(eval $(call block_flow,way,btb_way))

.PHONY: kit
include flow/btb_top/top.mk
include tools/equiv.mk

# CONTINUOUS INTEGRATION
# The project's test command: sign-off's function checks of both levels, the
# partition's flow through placement with its gate checks and equivalence,
# the early constraint checks of both levels and the own checks' bad inputs.
ci: kit
	bash scripts/ci.sh

.PHONY: ci
