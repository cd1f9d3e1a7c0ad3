# The hold stage goes back to file dates: its database, script and the clock-tree database before it.
s|^\$(FLOW_DIR)/5_3_hold\.odb: \$(STAMPS)/5_3_hold\.sha$|$(FLOW_DIR)/5_3_hold.odb: $(FLOW_DIR)/5_2_scan_order.odb $(FLOW_SCRIPTS)/hold.tcl|
