# Command lines of the bank-wait ECO

BANK_WAIT_DIR := build/bank_wait
BANK_WAIT_ROW_DIR := build/bank_wait_row
BANK_WAIT_PATCHES := eco/bank_wait/rtl.patch eco/bank_wait/bench.patch
BANK_WAIT_DESIGN := designs/tse_top_bank_wait.json
BANK_WAIT_ROW_DESIGN := designs/tse_top_row_bank_wait.json
BANK_WAIT_JOBS := 4

.PHONY: bank-wait-sources bank-wait-bench bank-wait-bench-1.1 bank-wait-bench-1.5 bank-wait-bad

# Each line's copy is its flit-mask copy with the ECO's patches on top.
bank-wait-sources: $(BANK_WAIT_DIR)/rtl.sum $(BANK_WAIT_ROW_DIR)/rtl.sum

define bank_wait_copy
$(1)/src/applied: $(2)/src/applied $(BANK_WAIT_PATCHES)
	rm -rf $(1)/src && mkdir -p $(1)/src
	cp -r $(2)/src/rtl $(2)/src/tb $(1)/src/
	@for patch in $(BANK_WAIT_PATCHES); do \
	  echo "bank-wait: applying $$$$patch to $(1)/src"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1)/src < $$$$patch || exit 1; \
	done
	touch $$@

# Checksums of the copy's RTL, rewritten only when the RTL changes, so that
# a change to the bench alone does not lay the hub out again
$(1)/rtl.sum: $(1)/src/applied
	cd $(1)/src/rtl && sha256sum *.sv > ../../rtl.sum.new
	@if cmp -s $(1)/rtl.sum.new $$@; then rm $(1)/rtl.sum.new; else mv $(1)/rtl.sum.new $$@; fi
endef
$(eval $(call bank_wait_copy,$(BANK_WAIT_DIR),$(FLIT_MASK_DIR)))
$(eval $(call bank_wait_copy,$(BANK_WAIT_ROW_DIR),$(FLIT_MASK_ROW_DIR)))

# Run every bench run of each copy's design, BANK_WAIT_JOBS at a time, one
# copy after the other. Both copies run, then any failure fails.
BANK_WAIT_PLAYS := 4 1 2 3

bank-wait-bench: bank-wait-sources
	@failed=""; \
	$(MAKE) --no-print-directory bank-wait-bench-1.1 || failed="$$failed 1.1"; \
	$(MAKE) --no-print-directory bank-wait-bench-1.5 || failed="$$failed 1.5"; \
	if [ -n "$$failed" ]; then echo "bank-wait-bench: FAIL on the line of release$$failed"; exit 1; fi; \
	echo "bank-wait-bench: every run passed on both lines"

define bank_wait_bench_rule
bank-wait-bench-$(1): QUIET_RESET_DESIGN := $(3)
bank-wait-bench-$(1): QUIET_RESET_JOBS := $(BANK_WAIT_JOBS)
bank-wait-bench-$(1): $(2)/rtl.sum
	$$(call quiet_reset_runs,$(2)/src,$(2)/bench)
	@for size in $(BANK_WAIT_PLAYS); do \
	  grep "single_cluster: bank wait with $$$$size-entry batches every" $(2)/bench/single_cluster.log \
	    || { echo "bank-wait-bench-$(1): FAIL the single_cluster run did not play the bank wait with $$$$size-entry batches"; exit 1; }; \
	done
	@grep -q " 0 failed$$$$" $(2)/bench/summary.txt \
	  || { echo "bank-wait-bench-$(1): FAIL, logs in $(2)/bench"; exit 1; }
endef
$(eval $(call bank_wait_bench_rule,1.1,$(BANK_WAIT_DIR),$(BANK_WAIT_DESIGN)))
$(eval $(call bank_wait_bench_rule,1.5,$(BANK_WAIT_ROW_DIR),$(BANK_WAIT_ROW_DESIGN)))

# The patched bench on each copy with the RTL patch taken back out. The
# single_cluster run must fail in every play of the bank wait, with cluster
# 2's batch held until clusters 0 and 1 stop.
bank-wait-bad: bank-wait-sources
	@for line in $(BANK_WAIT_DIR):1.176 $(BANK_WAIT_ROW_DIR):1.0; do \
	  copy=$${line%:*}; period=$${line##*:}; folder=$$copy/bad; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  cp -r $$copy/src $$folder/src; \
	  patch -R -p1 --fuzz=0 --no-backup-if-mismatch -d $$folder/src < eco/bank_wait/rtl.patch || exit 1; \
	  ! grep -q "grant_kept_q" $$folder/src/rtl/tse_hub_upload.sv \
	    || { echo "bad: FAIL $$folder does not hold the released upload arbiter"; exit 1; }; \
	  sed -e "s|^rtl/|$$folder/src/rtl/|" -e "s|^tb/|$$folder/src/tb/|" $$folder/src/tb/tse_tb.f > $$folder/tse_tb.f; \
	  echo "bad: single_cluster with the bank wait on $$folder at $$period ns"; \
	  if $(POPPY) sim --threads 1 --build-threads 1 -f $$folder/tse_tb.f --top tse_tb +test=single_cluster \
	      +period_ns=$$period > $$folder/bank_wait.log 2>&1; then \
	    echo "bad: FAIL the bench passed the released upload arbiter in $$folder"; exit 1; fi; \
	  grep -q "^BENCH FAIL" $$folder/bank_wait.log || { echo "bad: FAIL the run in $$folder did not finish"; exit 1; }; \
	  for size in $(BANK_WAIT_PLAYS); do \
	    grep -m 1 "^ERROR .* bank wait with $$size-entry batches, [0-9]* batches of clusters 0 and 1 went ahead of cluster 2's" \
	      $$folder/bank_wait.log || { echo "bad: FAIL no finding on the $$size-entry play in $$folder"; exit 1; }; \
	    grep -m 1 "^ERROR .* bank wait with $$size-entry batches, cluster 2's batch multicast only after clusters 0 and 1 stopped" \
	      $$folder/bank_wait.log || { echo "bad: FAIL cluster 2 was not held to the end in the $$size-entry play in $$folder"; exit 1; }; \
	  done; \
	done
	@echo "bank-wait-bad: the bench failed the released upload arbiter on both lines"

# The bound on the grants a port that waits for a bank sees go to other ports
# (specification, Bank hand-over): proven on the 850 MHz copy's arbiter and
# refuted on the released arbiter. The row copy's arbiter, from the candidates
# to the slot frees, must be the 850 MHz copy's line for line, since the proof
# reads one.
BANK_WAIT_BOUND := 15
BANK_WAIT_PROOF := build/bank_wait/proof
BANK_WAIT_PROOF_SECONDS := 20000
arbiter_lines = sed -n '/\/\/ find candidates for a grant/,/\/\/ register the SRAM writes/p' $(1)/src/rtl/tse_hub_upload.sv

.PHONY: bank-wait-proof

bank-wait-proof: bank-wait-sources
	@rm -rf $(BANK_WAIT_PROOF) && mkdir -p $(BANK_WAIT_PROOF)
	@$(call arbiter_lines,$(BANK_WAIT_DIR)) > $(BANK_WAIT_PROOF)/arbiter.sv
	@$(call arbiter_lines,$(BANK_WAIT_ROW_DIR)) > $(BANK_WAIT_PROOF)/arbiter_row.sv
	@[ -s $(BANK_WAIT_PROOF)/arbiter.sv ] && cmp $(BANK_WAIT_PROOF)/arbiter.sv $(BANK_WAIT_PROOF)/arbiter_row.sv \
	  || { echo "bank-wait-proof: FAIL the two copies' arbiters differ"; exit 1; }
	@echo "bank-wait-proof: both copies' arbiters are the same $$(wc -l < $(BANK_WAIT_PROOF)/arbiter.sv) lines"
	@for job in "mended $(BANK_WAIT_DIR)/src/rtl $(BANK_WAIT_BOUND) proof" \
	            "released $(FLIT_MASK_DIR)/src/rtl $(BANK_WAIT_BOUND) counterexample"; do \
	  set -- $$job; \
	  $(CHECK_PYTHON) checks/upload_wait_bound.py --rtl $$2 --bound $$3 --expect $$4 --timeout $(BANK_WAIT_PROOF_SECONDS) \
	    --out $(BANK_WAIT_PROOF)/$$1 > $(BANK_WAIT_PROOF)/$$1.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for name in mended released; do \
	  cat $(BANK_WAIT_PROOF)/$$name.log; \
	  grep -q "^wait bound: PASS" $(BANK_WAIT_PROOF)/$$name.log || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "bank-wait-proof: PASS, a port waits for a bank through at most $(BANK_WAIT_BOUND) grants to others, and the released arbiter exceeds it" \
	  || { echo "bank-wait-proof: FAIL, logs in $(BANK_WAIT_PROOF)"; exit 1; }
