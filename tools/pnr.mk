# Router

PNR_THREADS := 8
PNR := laypnr -no_splash -threads $(PNR_THREADS) -exit
PNR_HOOKS := $(ROOT)/tools/hooks
