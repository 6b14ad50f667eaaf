# FORMAL EQUIVALENCE OF MUTANTS
# Each proof puts a unit and a changed copy of it side by side on the same inputs
# (tests/formal/miter.py) and asserts equal outputs in every cycle, from a start of
# zeros, but for a mutated register without reset, which starts with any value. The
# proofs are bounded, to the depths below in cycles. Both copies read the clock gate
# of the ring's capture register as an enable of that register, which is what the
# gate does with an enable from the same clock. A proof passes only when the solver
# reports PASS. A failure, a time-out or an unknown result fails the target.
# formal-fail runs each miter on a change that does show, and fails unless the
# solver finds the difference.
FORMAL = $(BUILD)/formal
FORMAL_TIME_LIMIT_S = 1200
FORMAL_RING_DEPTH = 24
FORMAL_REORDER_DEPTH = 10

.PHONY: formal formal-fail

formal: $(FORMAL)/ring_101/pass $(FORMAL)/reorder_18/pass
formal-fail: $(FORMAL)/ring_shows/fail $(FORMAL)/reorder_94/fail $(FORMAL)/reorder_lost/fail

# UNIT COPIES
# The capture register's gated clock becomes an enable. The assertions at the end of a
# module are left out, since they hold only for the inputs that the block gives the
# unit, and the bench checks them.
FORMAL_GATE_EDIT = s/^  always_ff @(posedge capture_clock) begin$$/  always_ff @(posedge clock) if (sample_head || sample_reclaim) begin/
FORMAL_DROP_ASSERTIONS = /^  \/\/ ASSERTIONS$$/,/^endmodule$$/{/^endmodule$$/!d}

$(FORMAL)/src/rxe_reorder_ring.sv: rtl/rxe_reorder_ring.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed '$(FORMAL_GATE_EDIT)' $< > $@
	@grep -q 'posedge clock) if (sample_head' $@ || { echo "formal: the clock gate edit matched nothing"; exit 1; }

$(FORMAL)/src/rxe_reorder.sv: rtl/rxe_reorder.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed '$(FORMAL_DROP_ASSERTIONS)' $< > $@

# CHANGES
#   101:   the pointer follows the last arrival also when it already holds that entry
#   shows: the pointer never follows the last arrival (must fail)
#   18:    the flow table's expected numbers are never reset
#   94:    the round-robin turn, once set, stays on channel 1 (must fail)
FORMAL_EDIT_101 = s/(pointer_index != oldest) \&\& (oldest == last_index)/1\x27b1 \&\& (oldest == last_index)/
FORMAL_EDIT_shows = s/(pointer_index != oldest) \&\& (oldest == last_index)/1\x27b0 \&\& (oldest == last_index)/
FORMAL_EDIT_18 = /^        flow_expected\[f\] <= 12\x27d0;$$/d
FORMAL_EDIT_94 = s/^        turn <= !turn;$$/        turn <= 1\x27b1;/

$(FORMAL)/src/ring_%.sv: $(FORMAL)/src/rxe_reorder_ring.sv
	sed 's/^module rxe_reorder_ring (/module rxe_reorder_ring_changed (/; $(FORMAL_EDIT_$*)' $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 2 || { echo "formal: change $* matched nothing"; exit 1; }

$(FORMAL)/src/reorder_%.sv: $(FORMAL)/src/rxe_reorder.sv
	sed 's/^module rxe_reorder #(/module rxe_reorder_changed #(/; $(FORMAL_EDIT_$*)' $< > $@
	@test $$(diff $< $@ | grep -c '^[<>]') -ge 3 || { echo "formal: change $* matched nothing"; exit 1; }

$(FORMAL)/src/reorder_lost.sv: $(FORMAL)/src/reorder_18.sv
	cp $< $@

# MITERS
# The ring port gets the ingress's rules for arrivals. In the reorder unit the lost
# count's amount is read only with its valid (the register unit adds it under
# count_lost_valid), so it is compared only then, except in the miter reorder_lost.
$(FORMAL)/src/miter_ring.sv: rtl/rxe_reorder_ring.sv tests/formal/miter.py tests/formal/ring_rules.svh
	@mkdir -p $(@D)
	python3 tests/formal/miter.py $< rxe_reorder_ring rxe_reorder_ring_changed $@ \
	  --tie "scan_en=1'b0" --rules tests/formal/ring_rules.svh

$(FORMAL)/src/miter_reorder.sv: rtl/rxe_reorder.sv tests/formal/miter.py
	@mkdir -p $(@D)
	python3 tests/formal/miter.py $< rxe_reorder rxe_reorder_changed $@ \
	  --parameter NUM_CONTEXTS=8 --tie "scan_en=1'b0" --qualify count_lost_amount=count_lost_valid

$(FORMAL)/src/miter_reorder_lost.sv: rtl/rxe_reorder.sv tests/formal/miter.py
	@mkdir -p $(@D)
	python3 tests/formal/miter.py $< rxe_reorder rxe_reorder_changed $@ \
	  --parameter NUM_CONTEXTS=8 --tie "scan_en=1'b0"

# PROOFS
# $(call formal_job,NAME,MITER,CHANGED,DEPTH): the job file of one bounded proof
define formal_job
$(FORMAL)/$(1)/job.sby: $(FORMAL)/src/$(2).sv $(FORMAL)/src/$(3).sv $(FORMAL)/src/rxe_reorder_ring.sv $(FORMAL)/src/rxe_reorder.sv tests/formal/cells.sv rtl/rxe_clock_gate.sv
	@mkdir -p $$(@D)
	@printf '%s\n' '[options]' 'mode bmc' 'depth $(4)' 'timeout $(FORMAL_TIME_LIMIT_S)' '' \
	  '[engines]' 'abc bmc3' '' \
	  '[script]' 'read_slang --top miter $(2).sv $(3).sv rxe_reorder_ring.sv rxe_reorder.sv rxe_clock_gate.sv cells.sv' \
	  'prep -top miter' 'setundef -undriven -init -zero' '' \
	  '[files]' $$(abspath $(FORMAL)/src/$(2).sv $(FORMAL)/src/$(3).sv $(FORMAL)/src/rxe_reorder_ring.sv \
	  $(FORMAL)/src/rxe_reorder.sv rtl/rxe_clock_gate.sv tests/formal/cells.sv) > $$@
endef

$(eval $(call formal_job,ring_101,miter_ring,ring_101,$(FORMAL_RING_DEPTH)))
$(eval $(call formal_job,ring_shows,miter_ring,ring_shows,$(FORMAL_RING_DEPTH)))
$(eval $(call formal_job,reorder_18,miter_reorder,reorder_18,$(FORMAL_REORDER_DEPTH)))
$(eval $(call formal_job,reorder_94,miter_reorder,reorder_94,$(FORMAL_REORDER_DEPTH)))
$(eval $(call formal_job,reorder_lost,miter_reorder_lost,reorder_lost,$(FORMAL_REORDER_DEPTH)))

$(FORMAL)/%/pass: $(FORMAL)/%/job.sby
	@rm -f $@
	cd $(@D) && sby -f job.sby > sby.log 2>&1; \
	tail -n 3 $(@D)/sby.log; \
	grep -q 'DONE (PASS, rc=0)' $(@D)/sby.log || { echo "formal $*: not proved"; exit 1; }
	@touch $@

$(FORMAL)/%/fail: $(FORMAL)/%/job.sby
	@rm -f $@
	cd $(@D) && sby -f job.sby > sby.log 2>&1; \
	tail -n 3 $(@D)/sby.log; \
	grep -q 'DONE (FAIL, rc=2)' $(@D)/sby.log || { echo "formal $*: the change was not found"; exit 1; }
	@touch $@
