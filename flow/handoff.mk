HANDOFF = build/handoff
handoff:
	$(FLOW) LEVEL=link_port views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/link_port $(HANDOFF)/link_top $(HANDOFF)/constraints
	cp build/link_port/views/link_port.lef build/link_port/views/link_port.gds build/link_port/views/link_port.v \
	  build/link_port/views/link_port_*.lib build/link_port/views/link_port_*.spef $(HANDOFF)/link_port/
	cp $(dir $(TOP_FINAL))final.gds $(dir $(TOP_FINAL))final.v $(dir $(TOP_FINAL))final.def $(HANDOFF)/link_top/
	cp constraints/*.sdc $(HANDOFF)/constraints/
	$(MAKE) --no-print-directory clock-report && cp build/checks/clock_report.txt $(HANDOFF)/
	ls -R $(HANDOFF)

