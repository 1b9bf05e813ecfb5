# finishing, without density fill; crx_core's layout comes from its own flow
export USE_FILL = 0
export SEAL_GDS = $(CRX_ROOT)/build/chip_flow/sealring.gds
CRX_CORE_GDS ?= $(CRX_ROOT)/build/core/flow/results/ihp-sg13g2/crx_core/base/6_final.gds
export ADDITIONAL_GDS += $(CRX_CORE_GDS)
