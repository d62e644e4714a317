# ----------------------------------------------------------------------
# grade.mk  The 1,536 MHz speed grade, release 1.2
# ----------------------------------------------------------------------

# The grade is release 1.1's function (the patched copy under build/eco)
# implemented from its own synthesis at 651.042 ps by the release's
# stages, with flow/config_1536.mk in force. g1536-TARGET runs any
# target of this Makefile on the grade: g1536-synth, g1536-place,
# g1536-eco (the routed layout after the ECO stage), g1536-gds,
# g1536-views, g1536-own-checks, g1536-loop-report and so on.
GRADE_MAKE = $(MAKE) -s GRADE=1536

g1536-%: $(ECO_SRC)/applied FORCE
	$(GRADE_MAKE) $*

.PHONY: ci-grade

# The grade's flow at full size through detailed routing and the ECO
# stage, the floorplan and scan check, the router and slack gate, the
# early sign-off on the placed database, the lock, design and testbench
# checks of the grade's configuration, and equivalence of the grade's
# final netlist with its RTL. Run as make g1536-ci-grade.
ci-grade: $(PNR_DIR)/6_final.odb
	$(FLOORPLAN_CHECK) --placed $(PNR_DIR)/6_final.def
	python3 scripts/flow_gate.py --log $(PNR_DIR)/logs/6_final.log --stage 6_final \
	  --drc $(PNR_DIR)/6_final.drc.rpt --pending signoff/pending --name coltsfoot_1536
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_2_place.def -j 8 --out $(CI_SIGNOFF)/grade_early
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out $(CI_SIGNOFF)/grade_function
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/6_final.v
