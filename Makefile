# Dunsmuir-VCE implementation

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 8
FLOW_CPUS ?= 0-7
# The top's two detailed routes took over two hours each on eight threads
# (runs top_route_03 and top_eco_03), so the top runs on twelve; its route
# took as long on twelve (run top_route_04), since the router's later passes
# keep few threads busy. The thread count is part of each stage's key: a run
# repeats exactly only at the same count, and the top's figures come from
# runs at this one.
TOP_CORES ?= 12
CORES_vce_bank = $(NUM_CORES)
CORES_vce_top = $(TOP_CORES)

# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
DONT_USE_vce_bank = $(DONT_USE_CELLS)
DONT_USE_vce_top = $(DONT_USE_CELLS)
ORFS_vce_top = BANK_VIEWS=$(CURDIR)/$(BANK_VIEWS)

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(CORES_$(1)) DONT_USE_CELLS='$(DONT_USE_$(1))' $(ORFS_$(1))
results = build/$(1)/results/asap7/$(1)/base
rtl = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# Each stage runs only when its inputs' contents or the previous stage changed.
# The thread count is part of the key, the CPUs that the run is pinned to are not.
stage = taskset -c $(FLOW_CPUS) $(PYTHON) scripts/flow_stage.py --stamp build/$(1)/stamps/$(2).key \
	$(if $(3),--after build/$(1)/stamps/$(3).key) --result $(call results,$(1))/$(4)

.PHONY: all synth floorplan place cts route final model ci-flow clean-flow
all: place

synth: bank-synth top-synth
floorplan: bank-floorplan top-floorplan
place: bank-place top-place
cts: bank-cts top-cts
route: bank-route top-route
final: bank-final top-final

# Bank partition
BANK = vce_bank
BANK_FLOW = flow/vce_bank
BANK_SDC = constraints/vce_bank_func.sdc
BANK_COMMON = $(BANK_FLOW)/config.mk flow/scripts/set_rc.tcl
BANK_FLOORPLAN = $(BANK_FLOW)/floorplan.mk $(addprefix $(BANK_FLOW)/,floorplan.tcl macros.tcl pdn.tcl pins.tcl) flow/scripts/scan_swap.tcl
BANK_TREE = $(BANK_FLOW)/cts.mk $(BANK_FLOW)/cts_post.tcl $(wildcard flow/scripts/cts_*.tcl) flow/scripts/clock_balance.tcl
BANK_ROUTE = $(BANK_FLOW)/route.mk flow/scripts/m1_line_ends.tcl

.PHONY: bank-synth bank-floorplan bank-gp bank-place bank-cts bank-grt bank-route bank-final bank-abstract
bank-synth:
	$(call stage,$(BANK),synth,,1_synth.odb) --inputs $(call rtl,$(BANK)) $(BANK_COMMON) $(BANK_FLOW)/synth.mk $(BANK_SDC) \
		-- $(call orfs,$(BANK)) do-yosys-canonicalize do-yosys do-1_synth

bank-floorplan: bank-synth
	$(call stage,$(BANK),floorplan,synth,2_floorplan.odb) --inputs $(BANK_COMMON) $(BANK_SDC) $(BANK_FLOORPLAN) \
		-- $(call orfs,$(BANK)) do-floorplan

bank-gp: bank-floorplan
	$(call stage,$(BANK),gp,floorplan,3_3_place_gp.odb) --inputs $(BANK_COMMON) $(BANK_FLOW)/place.mk flow/scripts/scan_stitch.tcl \
		-- $(call orfs,$(BANK)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

bank-place: bank-gp
	$(call stage,$(BANK),place,gp,3_place.odb) --inputs $(BANK_COMMON) $(BANK_FLOW)/place.mk \
		-- $(call orfs,$(BANK)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

bank-cts: bank-place
	$(call stage,$(BANK),cts,place,4_cts.odb) --inputs $(BANK_COMMON) $(BANK_SDC) $(BANK_TREE) \
		-- $(call orfs,$(BANK)) do-cts

# Global routing is judged before detailed routing starts.
bank-grt: bank-cts
	$(call stage,$(BANK),grt,cts,5_1_grt.odb) --inputs $(BANK_COMMON) $(BANK_ROUTE) \
		-- $(call orfs,$(BANK)) do-5_1_grt

bank-route: bank-grt
	$(call stage,$(BANK),route,grt,5_route.odb) --inputs $(BANK_COMMON) $(BANK_ROUTE) \
		-- $(call orfs,$(BANK)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

bank-final: bank-route
	$(call stage,$(BANK),final,route,6_final.gds) --inputs $(BANK_COMMON) $(BANK_ROUTE) \
		-- $(call orfs,$(BANK)) do-finish do-gds

# Timing ECO on a routed level, a flow variant of its own (results in eco/).
# The repairs run in one session and the route in another, which starts
# again from the repaired database when the router stops at a pin without
# access, up to four times.
eco = bash -c "$(ECO_PREPARE_$(1)) $(call orfs,$(1)) DESIGN_CONFIG=$(CURDIR)/$(2)/eco.mk run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco && \
	$(ECO_UNROUTE_$(1))rm -f build/$(1)/results/asap7/$(1)/eco/6_eco_pins.txt && \
	for attempt in $(ECO_ATTEMPTS_$(1)); do $(call orfs,$(1)) DESIGN_CONFIG=$(CURDIR)/$(2)/eco.mk run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
	RUN_LOG_NAME_STEM=6_eco_route_\$$attempt && break; test \$$attempt -lt $(lastword $(ECO_ATTEMPTS_$(1))) || exit 1; done && \
	$(ECO_FINISH_$(1))$(call orfs,$(1)) DESIGN_CONFIG=$(CURDIR)/$(2)/eco.mk do-6_report do-gds"
ECO_SCRIPTS = flow/scripts/eco_timing.tcl flow/scripts/eco_route.tcl
ECO_ATTEMPTS_vce_bank = 1 2 3 4
# The top's incremental route stopped on scan pins without access in eight of
# nine attempts (runs top_eco_01 and top_eco_02). Its route is therefore a
# full route on the repair session's guides (flow/vce_top/eco_unroute.tcl),
# in one attempt: with every net unrouted, a second attempt would repeat the
# first.
ECO_ATTEMPTS_vce_top = 1
ECO_UNROUTE_vce_top = $(call orfs,$(TOP)) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/eco.mk run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/eco_unroute.tcl \
	RUN_LOG_NAME_STEM=6_eco_unroute && 

BANK_ECO = $(BANK_FLOW)/eco.mk $(ECO_SCRIPTS)

.PHONY: bank-eco
bank-eco: bank-final
	$(call stage,$(BANK),eco,final,../eco/6_final.gds) --inputs $(BANK_COMMON) $(BANK_SDC) $(BANK_TREE) $(BANK_ROUTE) $(BANK_ECO) \
		-- $(call eco,$(BANK),$(BANK_FLOW))

# Views of the bank for the top, one corner a session. The routed bank's
# views come from its ECO result (eco/), which is the bank that the top
# holds. CI's early check of the top takes views of the placed bank
# (BANK_VIEW_SOURCE=3_place, in base/), which have ideal clocks and estimated
# wires.
BANK_VIEW_SOURCE ?= 6_final
ifeq ($(BANK_VIEW_SOURCE),6_final)
BANK_VIEW_STAGE = eco
BANK_VIEW_CONFIG = $(CURDIR)/$(BANK_FLOW)/eco.mk
BANK_VIEW_FOLDER = eco
else
BANK_VIEW_STAGE = place
BANK_VIEW_CONFIG = $(CURDIR)/$(BANK_FLOW)/config.mk
BANK_VIEW_FOLDER = base
endif
BANK_VIEWS = build/$(BANK)/results/asap7/$(BANK)/$(BANK_VIEW_FOLDER)

# Views of a level for the level above, one corner a session
# (flow/scripts/views.tcl), corrected from the timer's own figures
# (scripts/view_tables.py) and timed back as one cell against them
# (scripts/view_check.py). Arguments: level, flow configuration, variables
# for the session, the folder of the views, options of the two scripts.
VIEW_SCRIPTS = flow/scripts/views.tcl scripts/view_tables.py scripts/view_check.py
define views
rm -f $(4)/$(1).lef $(foreach corner,slow fast typ,$(4)/$(1)_$(corner).lib); \
for corner in slow fast typ; do $(call orfs,$(1)) DESIGN_CONFIG=$(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
VIEW_CORNER=\$$corner CORNERS=\$$corner $(3) RUN_LOG_NAME_STEM=views_\$$corner \
&& $(PYTHON) scripts/view_tables.py $(4)/$(1)_\$$corner.model.lib $(4)/$(1)_\$$corner.ports.tsv $(4)/$(1)_\$$corner.lib $(5) \
&& $(PYTHON) scripts/view_check.py --view $(4)/$(1)_\$$corner.lib --ports $(4)/$(1)_\$$corner.ports.tsv --work $(4)/view_check_\$$corner $(5) \
|| exit 1; done
endef

bank-abstract: bank-$(BANK_VIEW_STAGE)
	$(call stage,$(BANK),abstract,$(BANK_VIEW_STAGE),../$(BANK_VIEW_FOLDER)/vce_bank_typ.lib) --inputs $(BANK_COMMON) $(BANK_SDC) $(VIEW_SCRIPTS) \
		-- bash -c "$(call views,$(BANK),$(BANK_VIEW_CONFIG),ABSTRACT_SOURCE=$(BANK_VIEW_SOURCE) ABSTRACT_SUPPLY_PIECE=2.7,$(BANK_VIEWS),)"

# Top level
TOP = vce_top
TOP_FLOW = flow/vce_top
TOP_SDC = constraints/vce_top_func.sdc
# The top's placement depends on the bank's abstract (its LEF), the tree and
# everything after it on the bank's timing views too.
TOP_COMMON = $(TOP_FLOW)/config.mk flow/scripts/set_rc.tcl $(BANK_VIEWS)/vce_bank.lef
TOP_TIMING = $(BANK_VIEWS)/vce_bank_slow.lib $(BANK_VIEWS)/vce_bank_fast.lib $(BANK_VIEWS)/vce_bank_typ.lib
TOP_FLOORPLAN = $(TOP_FLOW)/floorplan.mk $(addprefix $(TOP_FLOW)/,floorplan.tcl macros.tcl pdn.tcl pdn_vias.tcl) flow/scripts/scan_swap.tcl
TOP_TREE = $(TOP_FLOW)/cts.mk $(TOP_FLOW)/cts_post.tcl $(wildcard flow/scripts/cts_*.tcl) flow/scripts/clock_balance.tcl
TOP_ROUTE = $(TOP_FLOW)/route.mk $(TOP_FLOW)/route_margin.tcl flow/scripts/m1_line_ends.tcl $(TOP_FLOW)/route_check.tcl flow/scripts/final_rc.tcl

.PHONY: top-synth top-floorplan top-gp top-place top-cts top-grt top-route top-final
top-synth: bank-abstract
	$(call stage,$(TOP),synth,,1_synth.odb) --inputs $(call rtl,$(TOP)) $(TOP_COMMON) $(TOP_FLOW)/synth.mk $(TOP_SDC) \
		-- $(call orfs,$(TOP)) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(call stage,$(TOP),floorplan,synth,2_floorplan.odb) --inputs $(TOP_COMMON) $(TOP_SDC) $(TOP_FLOORPLAN) \
		-- $(call orfs,$(TOP)) do-floorplan

top-gp: top-floorplan
	$(call stage,$(TOP),gp,floorplan,3_3_place_gp.odb) --inputs $(TOP_COMMON) $(TOP_FLOW)/place.mk flow/scripts/scan_stitch.tcl $(TOP_FLOW)/scan_enable.tcl \
		-- $(call orfs,$(TOP)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

top-place: top-gp
	$(call stage,$(TOP),place,gp,3_place.odb) --inputs $(TOP_COMMON) $(TOP_FLOW)/place.mk $(TOP_FLOW)/fill_repeaters.tcl \
		-- $(call orfs,$(TOP)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

top-cts: top-place
	$(call stage,$(TOP),cts,place,4_cts.odb) --inputs $(TOP_COMMON) $(TOP_TIMING) $(TOP_SDC) $(TOP_TREE) \
		-- $(call orfs,$(TOP)) do-cts

# Global routing is judged before detailed routing starts.
top-grt: top-cts
	$(call stage,$(TOP),grt,cts,5_1_grt.odb) --inputs $(TOP_COMMON) $(TOP_ROUTE) \
		-- $(call orfs,$(TOP)) do-5_1_grt

top-route: top-grt
	$(call stage,$(TOP),route,grt,5_route.odb) --inputs $(TOP_COMMON) $(TOP_ROUTE) \
		-- $(call orfs,$(TOP)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-route
	$(call stage,$(TOP),final,route,6_final.gds) --inputs $(TOP_COMMON) $(TOP_ROUTE) \
		-- $(call orfs,$(TOP)) do-finish do-gds

# ECO on the routed top: timing, the M9 straps and the shift phase clock.
# Its sessions read copies of the bank's views that limit the slew at each
# bank input (see eco.mk).
TOP_ECO = $(TOP_FLOW)/eco.mk $(ECO_SCRIPTS) $(TOP_FLOW)/eco_unroute.tcl flow/scripts/eco_hold_guard.tcl $(TOP_FLOW)/eco_grid.tcl $(TOP_FLOW)/eco_clock.tcl scripts/slew_limited_views.py
# The route session's Vt swaps for setup do not look at hold; at the top they
# left hold at -2.8 ps (run top_eco_01). A session of its own gives a swapped
# cell its earlier master back where its hold slack is under the margin. The
# bank's recipe does not run it: the signed-off bank was built without it,
# and its hold passed.
ECO_FINISH_vce_top = $(call orfs,$(TOP)) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/eco.mk run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_guard.tcl \
	RUN_LOG_NAME_STEM=6_eco_hold && 
BANK_INPUT_SLEW = 100
ECO_PREPARE_vce_top = $(PYTHON) scripts/slew_limited_views.py --limit $(BANK_INPUT_SLEW) \
	--out build/$(TOP)/results/asap7/$(TOP)/eco/bank_views $(BANK_VIEWS)/vce_bank_slow.lib $(BANK_VIEWS)/vce_bank_fast.lib &&

.PHONY: top-eco
top-eco: top-final
	$(call stage,$(TOP),eco,final,../eco/6_final.gds) --inputs $(TOP_COMMON) $(TOP_TIMING) $(TOP_SDC) $(TOP_TREE) $(TOP_ROUTE) $(TOP_ECO) \
		-- $(call eco,$(TOP),$(TOP_FLOW))

# Vt-swap ECO on the routed top (results in eco_hold/), which changes no
# wire. First the flat timing of both levels (the top's ECO result and the
# bank's final views, one joined SPEF) asks for faster Vts on the top's side
# of setup paths into the banks that the bank views time too kindly
# (scripts/flat_vt_eco.py; run top_eco_03 read -5.5 ps flat and +11.1 ps in
# the top's own view). Then the ECO's full route, which changed every wire,
# leaves hold misses at FF (two in run top_eco_03) that slower Vts mend
# (flow/scripts/eco_hold_vt.tcl). The closure ECO below follows it.
TOP_FINAL = $(TRIM_RESULTS)
TOP_HOLD_RESULTS = build/$(TOP)/results/asap7/$(TOP)/eco_hold
TOP_HOLD = $(TOP_FLOW)/eco.mk $(TOP_FLOW)/eco_hold.mk flow/scripts/eco_hold_vt.tcl
TOP_FLAT = scripts/flat_vt_eco.py flow/scripts/flat_vt_swaps.tcl constraints/vce_top_shift.sdc \
	signoff/checks/session.tcl signoff/checks/arrivals.py signoff/checks/flat_timing.py $(BANK_VIEWS)/6_final.v $(BANK_VIEWS)/6_final.spef
TOP_FLAT_SWAPS = $(TOP_HOLD_RESULTS)/flat_swaps.txt
.PHONY: top-hold
top-hold: top-eco
	$(call stage,$(TOP),hold,eco,../eco_hold/6_final.gds) --inputs $(TOP_COMMON) $(TOP_TIMING) $(TOP_SDC) $(TOP_HOLD) $(TOP_FLAT) \
		-- bash -c "mkdir -p $(foreach kind,results logs objects reports,build/$(TOP)/$(kind)/asap7/$(TOP)/eco_hold) && \
		$(PYTHON) scripts/flat_vt_eco.py --top build/$(TOP)/results/asap7/$(TOP)/eco --bank $(BANK_VIEWS) --out $(TOP_FLAT_SWAPS) \
		--logs build/$(TOP)/logs/asap7/$(TOP)/eco_hold/flat --dont-use '$(DONT_USE_CELLS)' --threads $(TOP_CORES) && \
		$(call orfs,$(TOP)) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/eco_hold.mk run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_vt.tcl RUN_LOG_NAME_STEM=6_hold \
		FLAT_SWAPS=$(CURDIR)/$(TOP_FLAT_SWAPS) && \
		$(call orfs,$(TOP)) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/eco_hold.mk do-6_report do-gds"

# Closure ECO on the routed top (results in eco_fix/), after the hold stage.
# The flow's repairs and the hold stage time the top in the functional mode
# only, and the ECO's full route changes every wire. On the clean-checkout
# run of commit 92e4465, sign-off read hold at FF in the shift mode at
# -4.8 ps on 5 endpoints (up_valid[3] into registers behind the cloned
# partition clock mux) and one pin at 349 ps of slew against 320 ps at SS (a
# 146 um wire that the ECO's route had lengthened). This stage times the
# routed top in the shift mode with the sign-off constraints, puts delay
# cells on the misses where the functional setup slack has room
# (flow/scripts/fix_edit.tcl), mends slew with repair_design at SS, checks
# functional setup (fix_place.tcl), and, where that left a net without its
# wire, routes the top again on the guides (fix_route.tcl). Its last sessions report the result in both modes on the
# stage's own extraction.
TOP_FIX = $(TOP_FLOW)/eco_fix.mk $(addprefix flow/scripts/,fix_session.tcl fix_find.tcl fix_slack.tcl fix_edit.tcl fix_place.tcl fix_route.tcl) \
	constraints/vce_top_shift.sdc
FIX_RESULTS = build/$(TOP)/results/asap7/$(TOP)/eco_fix
FIX_ATTEMPTS = 1 2 3
fix_run = $(call orfs,$(TOP)) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/eco_fix.mk run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2)
.PHONY: top-fix
top-fix: top-hold
	$(call stage,$(TOP),fix,hold,../eco_fix/6_final.gds) --inputs $(TOP_COMMON) $(TOP_TIMING) $(TOP_SDC) $(TOP_FIX) \
		-- bash -c "mkdir -p $(foreach kind,results logs objects reports,build/$(TOP)/$(kind)/asap7/$(TOP)/eco_fix) && \
		rm -f $(FIX_RESULTS)/6_fix_pins.txt && \
		$(call fix_run,fix_find,6_fix_find) FIX_MODE=shift FIX_CORNER=fast FIX_MISSES=$(CURDIR)/$(FIX_RESULTS)/fix_misses.txt && \
		$(call fix_run,fix_slack,6_fix_slack) FIX_MODE=func FIX_CORNER=slow FIX_MISSES=$(CURDIR)/$(FIX_RESULTS)/fix_misses.txt \
		FIX_SLACKS=$(CURDIR)/$(FIX_RESULTS)/fix_slacks.txt && \
		$(call fix_run,fix_edit,6_fix_edit) FIX_MODE=shift FIX_CORNER=fast FIX_MISSES=$(CURDIR)/$(FIX_RESULTS)/fix_misses.txt \
		FIX_SLACKS=$(CURDIR)/$(FIX_RESULTS)/fix_slacks.txt && \
		$(call fix_run,fix_place,6_fix_place) FIX_MODE=func FIX_CORNER=slow FIX_DB=$(CURDIR)/$(FIX_RESULTS)/6_fix_hold.odb \
		FIX_SLACKS=$(CURDIR)/$(FIX_RESULTS)/fix_slacks.txt && \
		for attempt in $(FIX_ATTEMPTS); do $(call fix_run,fix_route,6_fix_route_\$$attempt) && break; \
		test \$$attempt -lt $(lastword $(FIX_ATTEMPTS)) || exit 1; done && \
		$(call orfs,$(TOP)) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/eco_fix.mk do-6_report do-gds && \
		$(foreach check,shift:fast func:fast func:slow,$(call fix_run,fix_find,6_fix_check_$(subst :,_,$(check))) \
		FIX_MODE=$(word 1,$(subst :, ,$(check))) FIX_CORNER=$(word 2,$(subst :, ,$(check))) \
		FIX_DB=$(CURDIR)/$(FIX_RESULTS)/6_final.odb FIX_SPEF=$(CURDIR)/$(FIX_RESULTS)/6_final.spef && ) true"

# Hold trim on the routed top (results in eco_trim/), after the closure ECO.
# On the clean-checkout run of commit b4221c6, sign-off read functional hold
# at FF at -6.6 ps on 43 endpoints, on short paths from the banks' outputs
# into the top's registers (the PUB append registers and the writeback
# stages). The hold stage had read them after the ECO's full route (-6.7 ps,
# 66 endpoints under 0) and mended one, since the other paths' cells already
# had the slowest Vt; the closure ECO repairs the shift mode only, and a
# delay cell would cost another full route. This stage mends hold with Vt
# swaps only, which change no wire (flow/scripts/trim_swap.tcl): a slower
# cell on the data path or a faster buffer or clock gate on the capturing
# register's clock path. First the flat timing of both levels lists the top's
# endpoints that it reads under the margin (scripts/flat_hold_targets.py),
# which the top's own timing, reading the banks by their views, does not
# see; then come the functional mode at FF with those targets, the shift
# mode at FF with its own, the functional mode again for what the shift
# mode's swaps took, and a setup guard at SS (flow/scripts/trim_setup.tcl)
# that takes back a swap the worst setup path owes its loss to. Its last
# sessions report the result in both modes at both corners on the stage's
# own extraction. This is the top's final database.
TOP_TRIM = $(TOP_FLOW)/eco_trim.mk $(addprefix flow/scripts/,trim_common.tcl trim_swap.tcl trim_setup.tcl flat_hold_list.tcl) \
	scripts/flat_hold_targets.py signoff/checks/session.tcl signoff/checks/arrivals.py signoff/checks/flat_timing.py \
	$(BANK_VIEWS)/6_final.v $(BANK_VIEWS)/6_final.spef
TRIM_RESULTS = build/$(TOP)/results/asap7/$(TOP)/eco_trim
TRIM_FILES = $(CURDIR)/$(TRIM_RESULTS)
trim_run = $(call orfs,$(TOP)) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/eco_trim.mk run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2)
.PHONY: top-trim
top-trim: top-fix
	$(call stage,$(TOP),trim,fix,../eco_trim/6_final.gds) --inputs $(TOP_COMMON) $(TOP_TIMING) $(TOP_SDC) $(TOP_FIX) $(TOP_TRIM) \
		-- bash -c "mkdir -p $(foreach kind,results logs objects reports,build/$(TOP)/$(kind)/asap7/$(TOP)/eco_trim) && \
		$(PYTHON) scripts/flat_hold_targets.py --top $(FIX_RESULTS) --bank $(BANK_VIEWS) --out $(TRIM_RESULTS)/flat_targets.txt \
		--logs build/$(TOP)/logs/asap7/$(TOP)/eco_trim/flat --threads $(TOP_CORES) && \
		$(call trim_run,trim_swap,6_trim_func) FIX_MODE=func FIX_CORNER=fast TRIM_TARGETS=$(TRIM_FILES)/flat_targets.txt \
		TRIM_SWAPS_OUT=$(TRIM_FILES)/trim_func.txt && \
		$(call trim_run,trim_swap,6_trim_shift) FIX_MODE=shift FIX_CORNER=fast TRIM_TARGETS=$(TRIM_FILES)/flat_targets.txt \
		TRIM_SWAPS_IN=$(TRIM_FILES)/trim_func.txt TRIM_SWAPS_OUT=$(TRIM_FILES)/trim_shift.txt && \
		$(call trim_run,trim_swap,6_trim_func_again) FIX_MODE=func FIX_CORNER=fast \
		TRIM_SWAPS_IN=$(TRIM_FILES)/trim_shift.txt TRIM_SWAPS_OUT=$(TRIM_FILES)/trim_all.txt && \
		$(call trim_run,trim_setup,6_trim_setup) FIX_MODE=func FIX_CORNER=slow \
		TRIM_SWAPS_IN=$(TRIM_FILES)/trim_all.txt TRIM_SWAPS_OUT=$(TRIM_FILES)/trim_swaps.txt && \
		$(call orfs,$(TOP)) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/eco_trim.mk do-6_report do-gds && \
		$(foreach check,shift:fast func:fast func:slow shift:slow,$(call trim_run,fix_find,6_trim_check_$(subst :,_,$(check))) \
		FIX_MODE=$(word 1,$(subst :, ,$(check))) FIX_CORNER=$(word 2,$(subst :, ,$(check))) \
		FIX_DB=$(TRIM_FILES)/6_final.odb FIX_SPEF=$(TRIM_FILES)/6_final.spef && ) true"

# Views of the top for chip integration, as the bank's. The resets' written
# setup holds the clock's latency, where the constraints give them a maximum
# delay that ignores it, so their numbers are exempt from the comparisons.
TOP_VIEWS = $(TOP_FINAL)
.PHONY: top-abstract handoff
top-abstract: top-trim
	$(call stage,$(TOP),views,trim,../eco_trim/vce_top_typ.lib) --inputs $(TOP_COMMON) $(TOP_SDC) $(VIEW_SCRIPTS) \
		-- bash -c "$(call views,$(TOP),$(CURDIR)/$(TOP_FLOW)/eco_trim.mk,ABSTRACT_SOURCE=6_final,$(TOP_VIEWS),--exempt rst_n --exempt axi_rst_n)"

# Hand-off to chip integration from the final database of each level: the
# top's GDS with the final bank merged in, netlists, LEF and Liberty, SPEF per
# corner, SDC per mode, sign-off reports, static drop and the chain map.
HANDOFF = build/handoff
handoff: bank-abstract top-abstract
	$(PYTHON) scripts/handoff.py --out $(HANDOFF) --bank-views $(BANK_VIEWS) --top $(TOP_FINAL) --top-views $(TOP_VIEWS)

# Sign-off, outside CI: every level to GDS, a full run of signoff for each
# (functional power and drop), the shift mode's power and drop as a variant,
# the top's DRC on a second draw of windows, the flat timing and the
# project's own checks. Every step runs, and the target fails if any did.
.PHONY: signoff
signoff: bank-eco bank-abstract top-trim
	status=0; \
	signoff run signoff/vce_bank.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/vce_bank.toml -D power=shift -D variant=-shift --only power,ir -j $(SIGNOFF_CORES) --out build/signoff/vce_bank_shift_power || status=1; \
	$(PYTHON) scripts/bank_shift_power.py || status=1; \
	signoff run signoff/vce_top.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/vce_top.toml -D power=shift -D variant=-shift --only power,ir -j $(SIGNOFF_CORES) --out build/signoff/vce_top_shift_power || status=1; \
	signoff run signoff/vce_top.toml --only drc --seed 1 -j $(SIGNOFF_CORES) --out build/signoff/vce_top_drc_seed1 || status=1; \
	$(PYTHON) signoff/checks/run_all.py || status=1; \
	exit $$status

# Continuous integration: the bank through global placement, legalized once
# more for the flow's guards and the floorplan and scan targets
BANK_GP = $(call results,$(BANK))/3_3_place_gp.odb
BANK_LEGAL = build/$(BANK)/ci_legal.odb
ci-flow: bank-gp
	PLACED_DB=$(BANK_GP) LEGAL_DB=$(BANK_LEGAL) taskset -c $(FLOW_CPUS) \
		openroad -no_splash -exit -threads $(NUM_CORES) flow/scripts/ci_checks.tcl
	status=0; \
	openroad -python -no_splash -exit scripts/check_floorplan.py $(BANK) $(BANK_LEGAL) || status=1; \
	signoff run signoff/vce_bank.toml --early $(BANK_GP) || status=1; \
	exit $$status

# Layout pictures for the documents, drawn from the routed databases, and
# the static drop maps of VSS, the worse rail at both levels, in the
# functional mode from the sign-off runs
PICTURE_HEIGHT = 600
.PHONY: pictures
pictures: bank-eco top-trim
	mkdir -p doc/img
	openroad -python -no_splash -exit scripts/layout_picture.py $(TOP_FINAL)/6_final.odb doc/img/vce_top.png $(PICTURE_HEIGHT)
	openroad -python -no_splash -exit scripts/layout_picture.py $(call results,$(BANK))/../eco/6_final.odb doc/img/vce_bank.png $(PICTURE_HEIGHT)
	$(PYTHON) scripts/drop_picture.py build/signoff/$(BANK)/ir/VSS.voltage.csv doc/img/vce_bank_drop.png --supply 0.7 --ground
	$(PYTHON) scripts/drop_picture.py build/signoff/$(TOP)/ir/VSS.voltage.csv doc/img/vce_top_drop.png --supply 0.7 --ground --bins 120 --zoom 2

model:
	$(MAKE) -C model

clean-flow:
	rm -rf build/$(BANK) build/$(TOP) build/handoff

# The test command of the README: sign-off's function checks and coverage at both levels,
# the bank's flow through global placement, and the early checks of the top
CI_STEPS = ci-bench-bank ci-bench-top ci-flow ci-early-top ci-top-grid
SIGNOFF_CORES ?= 8

.PHONY: ci ci-bench-bank ci-bench-top ci-early-top ci-top-grid
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench-bank:
	signoff run signoff/vce_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_bank

ci-bench-top:
	signoff run signoff/vce_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_top

ci-early-top:
	$(MAKE) --no-print-directory top-synth BANK_VIEW_SOURCE=3_place
	signoff run signoff/vce_top.toml -D bank_views=base --early $(call results,$(TOP))/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/signoff/ci_top_early

# The top's power grid at its floorplan, on the placed bank's abstract: every
# cut of V4 to V8 inside its metals and clear of their line ends, and every
# gap at a short edge of M8 and M9 at the rule manual's spacing, over the
# whole die
GRID_DEF = build/checks/grid/vce_top_floorplan.def
GRID_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef) \
	build/$(BANK)/results/asap7/$(BANK)/base/vce_bank.lef
ci-top-grid:
	$(MAKE) --no-print-directory top-floorplan BANK_VIEW_SOURCE=3_place
	mkdir -p $(dir $(GRID_DEF))
	GRID_DB=$(call results,$(TOP))/2_floorplan.odb GRID_DEF=$(GRID_DEF) openroad -no_splash -exit flow/scripts/grid_def.tcl
	status=0; \
	$(PYTHON) signoff/checks/via_enclosure.py $(GRID_DEF) $(addprefix --lef ,$(GRID_LEFS)) --name via_enclosure/vce_top_floorplan || status=1; \
	$(PYTHON) signoff/checks/edge_gaps.py $(GRID_DEF) $(addprefix --lef ,$(GRID_LEFS)) --layers M8,M9 --name edge_gaps/vce_top_grid || status=1; \
	exit $$status
