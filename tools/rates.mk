# RATE RUNS (poppy)
# The workload at each bank count, in the folders that scripts/check_rates.py
# reads. Verilator takes no defparam through more than one instance, so these
# runs use poppy, with tb/ibw_banks.sv as a second top.
RATES_BUILD ?= build/rates
RATES_BANKS ?= 4 3 2
RATES_THREADS ?= 2
RATES_TIME_LIMIT ?= 300

RATES_SIM = poppy sim -f tb/ibw_tb.f tb/ibw_banks.sv --top ibw_tb --top ibw_banks --seed 1 \
  --threads $(RATES_THREADS) --build-threads $(RATES_THREADS) --cache $(RATES_BUILD)/cache

.PHONY: rates-runs

rates-runs:
	@for banks in $(RATES_BANKS); do \
	  folder=$(RATES_BUILD)/banks$$banks; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  start=$$(date +%s.%N); \
	  timeout $(RATES_TIME_LIMIT) $(RATES_SIM) -GBANKS=$$banks +test=workload +period_ns=0.64 \
	    > $$folder/workload.log 2>&1; \
	  echo $$? > $$folder/exit_status; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  printf 'banks %s: exit %s, %.1f s, %s\n' $$banks $$(cat $$folder/exit_status) $$seconds $$folder/workload.log; \
	done
