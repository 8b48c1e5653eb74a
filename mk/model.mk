# REORDER PROTOCOL MODELS (RUMUR), RUN OUTSIDE CI

MODEL_DIR := $(BUILD)/murphi
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300
MSG_MODEL := murphi/reorder_msg.m
PIPE_MODEL := murphi/reorder_pipe.m

# The earlier window term, which the message model shows to overrun
window_term_old := s/^  XOFF_AT: WINDOW - JUMP - SLACK;/  XOFF_AT: WINDOW - 1 - SLACK;/

comma := ,

# $(call murphi_run,name,model,sed script for the variant,message expected or empty)
# A run passes only with exit status 0 and "No error found". An expected
# failure must end with exit status 1 and its own message, so a build error or
# a different fault is never taken for the bug being caught.
define murphi_run
	@mkdir -p $(MODEL_DIR)
	@cd $(MODEL_DIR) && \
	command -v rumur >/dev/null || { echo "model $(1): rumur not found"; exit 1; }; \
	command -v gcc >/dev/null || { echo "model $(1): gcc not found"; exit 1; }; \
	sed '$(3)' $(CURDIR)/$(2) > $(1).m || exit 1; \
	if [ -n '$(3)' ] && cmp -s $(1).m $(CURDIR)/$(2); then \
	  echo "model $(1): the switch was not found in $(2)"; exit 1; fi; \
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --colour off \
	  --set-capacity 1000000000 -o $(1).c $(1).m || exit 1; \
	gcc -O2 -mcx16 -o $(1) $(1).c -lpthread || exit 1; \
	status=0; timeout $(MODEL_TIMEOUT) ./$(1) > $(1).log 2>&1 || status=$$?; \
	summary=$$(grep -E "states, .* rules fired" $(1).log); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): did not finish in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ -z '$(4)' ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(1).log; then \
	    echo "model $(1): pass,$$summary"; \
	  else \
	    echo "model $(1): FAIL (exit $$status),$$summary"; \
	    grep -E "failed|not hit|deadlock|rror" $(1).log | head -5; \
	    echo "trace in $(MODEL_DIR)/$(1).log"; exit 1; fi; \
	else \
	  if [ $$status -eq 1 ] && grep -qF '$(4)' $(1).log; then \
	    echo "model $(1): caught as expected ($(4)),$$summary"; \
	  else \
	    echo "model $(1): NOT CAUGHT, expected '$(4)' (exit $$status)"; \
	    grep -E "failed|not hit|deadlock|rror" $(1).log | head -5; exit 1; fi; \
	fi
endef

.PHONY: model model-selftest model-no-epochs

model:
	$(call murphi_run,reorder_pipe,$(PIPE_MODEL),,)
	$(call murphi_run,reorder_msg,$(MSG_MODEL),,)

# Each variant removes one rule and must be caught by its own property
model-selftest:
	$(call murphi_run,pipe_forward_depth_2,$(PIPE_MODEL),s/^  FORWARD_DEPTH: 3;/  FORWARD_DEPTH: 2;/,R4 used a context record read in collision with a write-back)
	$(call murphi_run,pipe_forward_depth_2_old_data,$(PIPE_MODEL),s/^  FORWARD_DEPTH: 3;/  FORWARD_DEPTH: 2;/;s/^  COLLISION_OLD_DATA: false;/  COLLISION_OLD_DATA: true;/,differs from the atomic result)
	$(call murphi_run,pipe_no_forward_two,$(PIPE_MODEL),s/^  FORWARD_TWO: true;/  FORWARD_TWO: false;/,differs from the atomic result)
	$(call murphi_run,pipe_bitmap_forward_depth_2,$(PIPE_MODEL),s/^  BITMAP_FORWARD_DEPTH: 3;/  BITMAP_FORWARD_DEPTH: 2;/,R4 used a window bitmap read in collision with a write-back)
	$(call murphi_run,pipe_bitmap_forward_depth_2_old_data,$(PIPE_MODEL),s/^  BITMAP_FORWARD_DEPTH: 3;/  BITMAP_FORWARD_DEPTH: 2;/;s/^  COLLISION_OLD_DATA: false;/  COLLISION_OLD_DATA: true;/,differs from the atomic result)
	$(call murphi_run,pipe_no_issue_gap,$(PIPE_MODEL),s/^  ISSUE_GAP: true;/  ISSUE_GAP: false;/,differs from the atomic result)
	$(call murphi_run,pipe_no_forward_own,$(PIPE_MODEL),s/^  FORWARD_OWN: true;/  FORWARD_OWN: false;/,release read an entry that holds no pointer)
	$(call murphi_run,msg_window_term_old,$(MSG_MODEL),$(window_term_old),window overrun$(comma) cell read as late)
	$(call murphi_run,msg_no_clamp,$(MSG_MODEL),s/^  USE_CLAMP: true;/  USE_CLAMP: false;/,late discard of a cell from a live plane)
	$(call murphi_run,msg_no_contract,$(MSG_MODEL),s/^  CONTRACT: true;/  CONTRACT: false;/,late discard of a cell from a live plane)

# Epochs removed: no property of the message model depends on them
model-no-epochs:
	$(call murphi_run,msg_no_epochs,$(MSG_MODEL),s/^  USE_EPOCHS: true;/  USE_EPOCHS: false;/,)
