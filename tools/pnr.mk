# Router

PNR_THREADS := 8
PNR := laypnr -no_splash -threads $(PNR_THREADS) -exit
PNR_HOOKS := $(ROOT)/tools/hooks
# Hooks of each level. The top's folder adds its own settings and sources the shared hooks.
PNR_HOOKS_wmb_bank := $(PNR_HOOKS)
PNR_HOOKS_wmb_top := $(PNR_HOOKS)/wmb_top
