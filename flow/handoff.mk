# Hand-off views of both levels from the signed-off databases

HANDOFF_DIR ?= build/handoff_135
HANDOFF_TOP_DIR ?= $(ECO)
HANDOFF_BANK_DIR ?= $(BANK)
HANDOFF_CORES ?= 4
HANDOFF_CORNERS = slow fast

.PHONY: handoff handoff-views

handoff: $(ECO)/final.odb $(ECO)/final.gds $(ECO)/rc/done $(BANK)/eco/final.odb \
  $(BANK)/eco/final.gds $(BANK)/eco/rc/done $(BANK_VIEWS) $(BANK)/latency_sheet.csv
	@$(MAKE) --no-print-directory handoff-views HANDOFF_TOP_DIR=$(ECO) HANDOFF_BANK_DIR=$(BANK)

# One openroad session with its log: $(call handoff_session,LOG_NAME,ENV)
define handoff_session
	@echo "== handoff $(1)"
	@if env HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR) HANDOFF_BANK_DIR=$(HANDOFF_BANK_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	    NUM_CORES=$(HANDOFF_CORES) $(2) $(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff_views.tcl \
	    > $(HANDOFF_DIR)/logs/$(1).log 2>&1; then \
	  echo "   log $(HANDOFF_DIR)/logs/$(1).log"; \
	else \
	  tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; echo "   FAILED: handoff $(1)"; exit 1; \
	fi
endef

# handoff-views has no prerequisites, so that it runs on the folders of any
# signed-off run (HANDOFF_TOP_DIR, HANDOFF_BANK_DIR) and never starts the flow.
handoff-views:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/prach_top $(HANDOFF_DIR)/prach_bank $(HANDOFF_DIR)/logs

	cp $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_DIR)/prach_top/prach_top.gds
	cp $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_DIR)/prach_top/prach_top.v
	cp $(HANDOFF_TOP_DIR)/rc/parasitics/slow_1p08V_125C.spef $(HANDOFF_DIR)/prach_top/prach_top_slow.spef
	cp $(HANDOFF_TOP_DIR)/rc/parasitics/fast_1p32V_m40C.spef $(HANDOFF_DIR)/prach_top/prach_top_fast.spef
	$(call handoff_session,prach_top_slow,DESIGN=prach_top CORNER=slow)
	$(call handoff_session,prach_top_fast,DESIGN=prach_top CORNER=fast)
	$(call handoff_session,prach_top_func,DESIGN=prach_top SIGNOFF_MODE=func)
	$(call handoff_session,prach_top_shift,DESIGN=prach_top SIGNOFF_MODE=shift)

	cp $(HANDOFF_BANK_DIR)/eco/final.gds $(HANDOFF_DIR)/prach_bank/prach_bank.gds
	cp $(HANDOFF_BANK_DIR)/eco/final.v $(HANDOFF_DIR)/prach_bank/prach_bank.v
	cp $(HANDOFF_BANK_DIR)/eco/rc/parasitics/slow_1p08V_125C.spef $(HANDOFF_DIR)/prach_bank/prach_bank_slow.spef
	cp $(HANDOFF_BANK_DIR)/eco/rc/parasitics/fast_1p32V_m40C.spef $(HANDOFF_DIR)/prach_bank/prach_bank_fast.spef
	cp $(HANDOFF_BANK_DIR)/views/prach_bank.lef $(HANDOFF_BANK_DIR)/views/prach_bank_slow.lib \
	  $(HANDOFF_BANK_DIR)/views/prach_bank_fast.lib $(HANDOFF_BANK_DIR)/latency_sheet.csv $(HANDOFF_DIR)/prach_bank/
	$(call handoff_session,prach_bank_func,DESIGN=prach_bank SIGNOFF_MODE=func)
	$(call handoff_session,prach_bank_shift,DESIGN=prach_bank SIGNOFF_MODE=shift)

	@# The bounded late and early models of the top, from its raw model and
	@# flat timing. The driver delays of the model need a session of their own.
	@for corner in $(HANDOFF_CORNERS); do \
	  for step in drivers bound; do \
	    log=$(HANDOFF_DIR)/logs/model_$${step}_$$corner.log; \
	    echo "== handoff model $$step $$corner"; \
	    STEP=$$step CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	      sta -threads $(HANDOFF_CORES) -no_init -no_splash -exit scripts/handoff_model.tcl > $$log 2>&1 \
	      || { tail -n 20 $$log; echo "   FAILED: handoff model $$step $$corner"; exit 1; }; \
	  done; \
	done

	scripts/check_handoff.sh $(HANDOFF_DIR)

	@# The top's model against flat timing of the same top, one sta session
	@# a view and corner; the model's budgets take flat timing's reference latency.
	@for corner in $(HANDOFF_CORNERS); do \
	  for session in flat:budgets model:budgets flat:arcs model:arcs; do \
	    log=$(HANDOFF_DIR)/logs/timing_$${session/:/_}_$$corner.log; \
	    echo "== handoff timing $$session $$corner"; \
	    VIEW=$${session%:*} CHECK=$${session#*:} CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	      sta -threads $(HANDOFF_CORES) -no_init -no_splash -exit scripts/handoff_timing.tcl > $$log 2>&1 \
	      || { tail -n 20 $$log; echo "   FAILED: handoff timing $$session $$corner"; exit 1; }; \
	  done; \
	done
	tclsh scripts/handoff_compare.tcl $(HANDOFF_DIR)

	@# The grade's views carry its clock in their names, so that they cannot be
	@# taken for release 1.3's: prach_top/prach_top.gds becomes
	@# prach_top_135/prach_top_135.gds, and so on.
	@for level in prach_top prach_bank; do \
	  mv $(HANDOFF_DIR)/$$level $(HANDOFF_DIR)/$${level}_135; \
	  for file in $(HANDOFF_DIR)/$${level}_135/$$level*; do \
	    mv $$file $${file%/*}/$${level}_135$${file##*/$$level}; \
	  done; \
	done
	@echo "views of the 135 MHz grade in $(HANDOFF_DIR)/prach_top_135 and $(HANDOFF_DIR)/prach_bank_135"
