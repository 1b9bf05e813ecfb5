# finishing, without density fill
export USE_FILL = 0
export SEAL_GDS = $(CRX_ROOT)/build/chip_flow/sealring.gds
