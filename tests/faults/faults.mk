# Planted faults in the repaired database

# Run one damage script of this folder on the repaired database in the flow
# The flow's run target passes on no exit status, so the script's closing line must be in its log.
fault_%: tests/faults/%.tcl
	@if [ -L $(BUILD) ]; then echo "fault: $(BUILD) is a link to the layout build; plant faults only in a copy"; exit 1; fi
	@rm -f $(LOGS)/fault_$*.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$< RUN_LOG_NAME_STEM=fault_$*
	@grep -q "^fault: planted" $(LOGS)/fault_$*.log || { tail -20 $(LOGS)/fault_$*.log; exit 1; }
