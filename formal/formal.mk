# Formal proofs of the surviving mutants

FORMAL := build/formal
SOURCE := $(FORMAL)/src
PATCH := python3 formal/patch.py
SBY := sby -f

TABLE := rtl/pce_txn_table.sv
COMMIT := rtl/pce_commit.sv
FRAMER := rtl/pce_framer.sv

.PHONY: proofs differences bounded sources clean

proofs: sources
	@echo "formal: drain issue (mutant at pce_txn_table.sv:2253)"
	$(SBY) formal/drain.sby proof -d $(FORMAL)/drain_proof
	$(SBY) formal/drain.sby bad -d $(FORMAL)/drain_bad
	@echo "formal: delta CRC check (mutant at pce_txn_table.sv:1922)"
	$(SBY) formal/crc.sby proof -d $(FORMAL)/crc_proof
	$(SBY) formal/crc.sby bad -d $(FORMAL)/crc_bad
	@echo "formal: forwarding set flags registered at LK (pce_txn_table.sv:1589)"
	$(SBY) formal/forward.sby proof -d $(FORMAL)/forward_proof
	$(SBY) formal/forward.sby bad -d $(FORMAL)/forward_bad
	@echo "formal: RESYNC flit select (mutant at pce_commit.sv:269)"
	$(SBY) formal/link.sby proof -d $(FORMAL)/link_proof
	$(SBY) formal/link.sby bad -d $(FORMAL)/link_bad
	@echo "formal: every proof passed and every bad case failed"

# Search for differences of the mutants that are not equivalent
# Each search passes when it finds its counterexample.
differences: sources
	@echo "formal: pipeline-empty term at the table ports (mutant at pce_txn_table.sv:842)"
	-$(SBY) formal/table.sby idle -d $(FORMAL)/table_idle
	grep -q "^FAIL" $(FORMAL)/table_idle/status
	@echo "formal: first locator read that the client order changes (mutant at pce_txn_table.sv:2473)"
	-$(SBY) formal/locator.sby -d $(FORMAL)/locator_short
	grep -q "^FAIL" $(FORMAL)/locator_short/status

# Search the table ports for the remaining mutants within 30 cycles
bounded: sources
	@echo "formal: locator client order at the table ports (mutant at pce_txn_table.sv:2473)"
	-$(SBY) formal/table.sby locator -d $(FORMAL)/table_locator
	@cat $(FORMAL)/table_locator/status

sources:
	@echo "formal: patching sources into $(SOURCE)"
	@mkdir -p $(SOURCE)
	$(PATCH) $(FRAMER) $(SOURCE)/pce_framer.sv \
	  --replace "always_ff @(posedge stage_clock) begin" "always_ff @(posedge clk) if (stage_free | scan_en) begin" \
	  --replace "always_ff @(posedge tx_clock) begin" "always_ff @(posedge clk) if (tx_load | scan_en) begin"
	$(PATCH) $(COMMIT) $(SOURCE)/pce_commit_mutant.sv \
	  --replace "module pce_commit" "module pce_commit_mutant" \
	  --replace-at 269 "~answer_pending)" "~1'b0)"
	$(PATCH) $(COMMIT) $(SOURCE)/pce_commit_bad.sv \
	  --replace "module pce_commit" "module pce_commit_mutant" \
	  --replace-at 269 "~request_sent" "~1'b0"
	$(PATCH) $(TABLE) $(SOURCE)/pce_txn_table_short_sweep.sv \
	  --replace-at 2852 "8'd255" "8'd0"
	$(PATCH) $(TABLE) $(SOURCE)/pce_txn_table_drain_bad.sv \
	  --replace-at 2267 "s4.kind == OP_DRAIN" "s3.kind == OP_DRAIN" \
	  --replace-at 2852 "8'd255" "8'd0"
	$(PATCH) $(TABLE) $(SOURCE)/pce_txn_table_forward_bad.sv \
	  --replace-at 1594 "lookup_queue[(q + 1) % 4].set" "lookup_queue[q].set" \
	  --replace-at 2852 "8'd255" "8'd0"
	$(PATCH) $(TABLE) $(SOURCE)/pce_txn_table_crc_bad.sv \
	  --replace-at 1456 ": {1'b0, P_PENDING})" ": {1'b0, P_CONFIRMED})" \
	  --replace-at 2852 "8'd255" "8'd0"
	$(PATCH) $(TABLE) $(SOURCE)/mutant_idle.sv \
	  --replace "module pce_txn_table (" "module pce_txn_table_mutant (" \
	  --replace-at 842 "(s_decode.kind == OP_NONE) & ~rx_answer_now" "1'b1" \
	  --replace-at 2852 "8'd255" "8'd0"
	$(PATCH) $(TABLE) $(SOURCE)/mutant_locator.sv \
	  --replace "module pce_txn_table (" "module pce_txn_table_mutant (" \
	  --replace-at 2473 "loc_stage_client[1] == 3'(c)" "loc_stage_client[1] != 3'(c)" \
	  --replace-at 2852 "8'd255" "8'd0"

clean:
	rm -rf $(FORMAL)
