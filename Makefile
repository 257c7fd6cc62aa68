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
