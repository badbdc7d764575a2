# ----------------------------------------------------------------------------
# pace_search.mk : random streams against the feedback pace rules
# ----------------------------------------------------------------------------

.PHONY: pace-search pace-search-fault

PACE_SEEDS   ?= 2000
PACE_BENCH   := tests/pace_search_tb.sv $(wildcard sim/*.v)
PACE_SUMMARY  = ^pace search: 0 streams dropped words, 0 stalled, largest queue
PACE_STALLED  = ^pace search: [0-9]+ streams dropped words, [1-9][0-9]* stalled
PACE_NOT_HELD = ^pace search: the bypass age check held issue in 0 cycles
PACE_DROPPED  = ^pace search: [1-9][0-9]* streams dropped words
PACE_COVERED  = ^pace search: [1-9][0-9]* narrow streams with [1-9][0-9]* row-start words, ([1-9][0-9]*) first-header streams, \1 with the 17th word at the earliest cycle, [1-9][0-9]* behind configuration packets, [1-9][0-9]* of them behind 14 or more with a response held, up to 40 packets$$

pace_run = $(call SIMULATOR,pace_search_tb,$(SIMULATOR_TIMESCALE) $(PACE_BENCH) $(1) +seeds=$(2) $(3))

# The earlier readings of the rules, a row start at its own cost, the first
# header counted as arrived in the cycle after its beat, and counted from its
# beat even with configuration packets ahead of it
PACE_OLD_ROW     ?= +row_start_cost=1
PACE_OLD_HEADER  ?= +header_delay=1
PACE_OLD_PACKETS ?= +header_after_responses=0

# The random streams must hold narrow pictures and first-header streams, and
# the 17th word of each of the latter must go at the earliest cycle. Some of
# them must have up to 40 configuration packets ahead of the first header,
# and responses held at the output.
pace_covered = @grep -Eq '$(PACE_COVERED)' $(BUILD)/logs/$(1).log \
	    || { echo "pace-search: $(1) lacks narrow, first-header or packet streams"; exit 1; }

# The RTL, every stream keeping the three rules of interface 4.3: no word
# may drop, no run may stall, the random streams must fill the queue, and
# the bypass age check must never hold a block. The pattern streams are the
# case of design review DR-34. The same streams with rules 1 and 3 alone
# must pass too. With 16 bypass entries and five-bit epochs these streams
# never bring an entry to the age check either, so they too must show it
# holding no block, and the stall case sent beyond rule 3 in stall-probe is
# the run that reaches it.
pace-search: $(RTL_FILES) $(PACE_BENCH)
	$(call run_stage,pace_search,$(call pace_run,$(RTL_FILES),$(PACE_SEEDS)))
	@grep -h '^pace search:' $(BUILD)/logs/pace_search.log
	@grep -q '$(PACE_SUMMARY) 16 ([1-9]' $(BUILD)/logs/pace_search.log
	@grep -q '$(PACE_NOT_HELD)' $(BUILD)/logs/pace_search.log \
	    || { echo "pace-search: the age check held issue"; exit 1; }
	$(call pace_covered,pace_search)
	$(call run_stage,pace_search_pattern,$(call pace_run,$(RTL_FILES),20,+pattern))
	@grep -h '^pace search:' $(BUILD)/logs/pace_search_pattern.log
	@grep -q '$(PACE_SUMMARY)' $(BUILD)/logs/pace_search_pattern.log
	$(call run_stage,pace_search_unspaced,$(call pace_run,$(RTL_FILES),$(PACE_SEEDS),+release_spacing=0))
	@grep -h '^pace search:' $(BUILD)/logs/pace_search_unspaced.log
	@grep -q '$(PACE_SUMMARY)' $(BUILD)/logs/pace_search_unspaced.log
	$(call pace_covered,pace_search_unspaced)
	@grep -q '$(PACE_NOT_HELD)' $(BUILD)/logs/pace_search_unspaced.log \
	    || { echo "pace-search: the age check held issue"; exit 1; }
	$(call run_stage,pace_search_unspaced_pattern,$(call pace_run,$(RTL_FILES),20,+pattern +release_spacing=0))
	@grep -h '^pace search:' $(BUILD)/logs/pace_search_unspaced_pattern.log
	@grep -q '$(PACE_SUMMARY)' $(BUILD)/logs/pace_search_unspaced_pattern.log
	@grep -q '$(PACE_NOT_HELD)' $(BUILD)/logs/pace_search_unspaced_pattern.log \
	    || { echo "pace-search: the age check held issue"; exit 1; }

# Under the earlier readings of rules 1 and 3 the narrow streams must drop
# words and stall on a dropped release, and the first-header streams must
# drop words, and so must the streams with packets ahead of the first
# header when it is counted from its beat alone. The runs end normally, so
# their summaries are checked.
#
# Streams without the release spacing of rule 2, and the pattern streams
# with the pace count read before the held costs of the cycle are added,
# stalled the feedback unit of releases 1.1 and 1.2 (DR-33, DR-34). With 16
# bypass entries and five-bit epochs no such stream reaches the age check,
# even with that check one epoch late, so the stall is shown by stall-fault.
PACE_FAULT_RTL = $(RTL_FILES)

pace-search-fault: $(PACE_FAULT_RTL) $(PACE_BENCH)
	$(call run_stage,pace_search_row_cost,$(call pace_run,$(PACE_FAULT_RTL),20,+streams=narrow $(PACE_OLD_ROW)))
	@grep -h '^pace search:' $(BUILD)/logs/pace_search_row_cost.log
	@grep -Eq '$(PACE_STALLED)' $(BUILD)/logs/pace_search_row_cost.log \
	    || { echo "pace-search-fault: no stall with row starts at their own cost"; exit 1; }
	$(call run_stage,pace_search_header,$(call pace_run,$(PACE_FAULT_RTL),20,+streams=edge $(PACE_OLD_HEADER)))
	@grep -h '^pace search:' $(BUILD)/logs/pace_search_header.log
	@grep -Eq '$(PACE_DROPPED)' $(BUILD)/logs/pace_search_header.log \
	    || { echo "pace-search-fault: no drop with the first header counted a cycle early"; exit 1; }
	$(call run_stage,pace_search_packets,$(call pace_run,$(PACE_FAULT_RTL),20,+streams=packets $(PACE_OLD_PACKETS)))
	@grep -h '^pace search:' $(BUILD)/logs/pace_search_packets.log
	@grep -Eq '$(PACE_DROPPED)' $(BUILD)/logs/pace_search_packets.log \
	    || { echo "pace-search-fault: no drop with the first header counted from its beat behind packets"; exit 1; }
