# ----------------------------------------------------------------------
# trigger.mk  Frame timeline, cluster queue and trigger link targets
# ----------------------------------------------------------------------

TRIGGER_UNITS := frame_timeline cluster_queue trigger_link

TRIGGER_LINT_FILES_frame_timeline := rtl/timeline/frame_timeline.v
TRIGGER_LINT_FILES_cluster_queue  := rtl/trigger/cluster_queue.v rtl/trigger/cluster_history.v rtl/map/map_ram.v
TRIGGER_LINT_FILES_trigger_link   := rtl/trigger/trigger_link.v

.PHONY: ooc-trigger test-trigger lint-trigger $(addprefix ooc-,$(TRIGGER_UNITS)) \
        $(addprefix lint-,$(TRIGGER_UNITS))

# Out of context, reports under build/ooc/<unit>/ (cluster_queue three
# seeds, the others four)
ooc-frame_timeline:
	flow/ooc/frame_timeline.sh build/ooc/frame_timeline

ooc-cluster_queue:
	flow/ooc/cluster_queue.sh build/ooc/cluster_queue

ooc-trigger_link:
	flow/ooc/trigger_link.sh build/ooc/trigger_link

ooc-trigger: $(addprefix ooc-,$(TRIGGER_UNITS))

# Lint, trigger_link without its serializers
lint-frame_timeline lint-cluster_queue:
	verilator --lint-only -Wall --top-module $(@:lint-%=%) $(TRIGGER_LINT_FILES_$(@:lint-%=%))

lint-trigger_link:
	verilator --lint-only -Wall --top-module trigger_link -GSERIALIZERS=0 $(TRIGGER_LINT_FILES_trigger_link)

lint-trigger: $(addprefix lint-,$(TRIGGER_UNITS))

# Unit testbenches
test-trigger:
	$(PYTHON) -m pytest -q tests/unit/test_frame_timeline.py tests/unit/test_cluster_queue.py \
	    tests/unit/test_trigger_link.py

ooc-all: ooc-trigger
