.PHONY: slack-report slack-report-1g1

# slack by register group, setup at SS and hold at FF
SLACK_SPEF_DIR ?= build/signoff/csx-1g2/parasitics
SLACK_DIR ?= build/slack
# The open timer reads the DEF. The layout tool's own timer resolves the port
# budgets' reference arrival differently and read up to 20 ps below sign-off
# away from the worst paths, so the distribution is taken with the open timer.
SLACK_DB ?= $(FINAL_DEF)
SLACK_TOOL ?= openroad

# The report is read back line by line. A line out of place, a missing
# section or counts that do not add up fail the target.
define SLACK_REPORT_CHECK
function fail(text) { print FILENAME ": " text; failed = 1; exit 1 }
BEGIN { split("paths endpoints histogram", names); for (i in names) known[names[i]] = 1 }
/^$$/ { next }
/^\[[a-z]+\]$$/ {
    section = substr($$0, 2, length($$0) - 2)
    if (!(section in known) || (section in found)) fail("unexpected section " $$0)
    found[section] = 1
    next
}
section == "" && NF == 2 && $$1 ~ /^(corner|check|layout|spef|worst_slack_ps)$$/ && !($$1 in head) {
    head[$$1] = $$2
    next
}
section == "paths" && NF == 3 && $$1 ~ /^-?[0-9]+\.[0-9]$$/ {
    paths++
    if (paths == 1) first = $$1 + 0
    else if ($$1 + 0 < last) fail("paths out of order at line " NR)
    last = $$1 + 0
    next
}
section == "endpoints" && NF == 2 && $$1 ~ /^(below_30ps|below_0ps|total)$$/ && $$2 ~ /^[0-9]+$$/ && !($$1 in count) {
    count[$$1] = $$2 + 0
    next
}
section == "histogram" && NF == 3 && $$3 ~ /^[0-9]+$$/ {
    bins++
    low = bins == 1 ? "-inf" : (bins - 2) * 10
    high = bins == 12 ? "inf" : (bins - 1) * 10
    if ($$1 "" != low "" || $$2 "" != high "") fail("bin " bins " is " $$1 " to " $$2)
    bin[bins] = $$3 + 0
    sum += $$3
    next
}
{ fail("unparsed line " NR ": " $$0) }
END {
    if (failed) exit 1
    if (NR == 0) fail("empty report")
    if (head["corner"] != corner || head["check"] != check) fail("report of " head["check"] " at " head["corner"])
    if (!("worst_slack_ps" in head) || head["worst_slack_ps"] !~ /^-?[0-9]+\.[0-9]+$$/) fail("no worst slack")
    for (name in known) if (!(name in found)) fail("no section " name)
    if (!("total" in count) || !("below_30ps" in count) || !("below_0ps" in count)) fail("endpoint counts missing")
    if (count["total"] == 0) fail("no endpoints")
    if (paths != (count["total"] < 10 ? count["total"] : 10)) fail(paths " paths listed")
    if (first - head["worst_slack_ps"] > 0.06 || head["worst_slack_ps"] - first > 0.06) fail("worst path " first " against worst slack " head["worst_slack_ps"])
    if (bins != 12) fail(bins " histogram bins")
    if (sum != count["total"]) fail("histogram holds " sum " of " count["total"] " endpoints")
    if (bin[1] != count["below_0ps"] || bin[1] + bin[2] + bin[3] + bin[4] != count["below_30ps"]) fail("histogram disagrees with the counts")
    if ((head["worst_slack_ps"] + 0 < 0) != (count["below_0ps"] > 0)) fail("worst slack disagrees with the count below 0")
}
endef
export SLACK_REPORT_CHECK

# one timing session for each corner
define slack_session
rm -f $(SLACK_DIR)/$(2)_$(1).rpt
PNR_RESULTS=$(ROUTE_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) SLACK_DB=$(SLACK_DB) \
	SLACK_CORNER=$(1) SLACK_CHECK=$(2) SLACK_SPEF=$(SLACK_SPEF_DIR)/$(1).spef SLACK_REPORT=$(SLACK_DIR)/$(2)_$(1).rpt \
	$(SLACK_TOOL) -no_init -exit flow/slack_groups.tcl > $(SLACK_DIR)/$(2)_$(1).log 2>&1 \
	|| { tail -20 $(SLACK_DIR)/$(2)_$(1).log; exit 1; }
awk -v corner=$(1) -v check=$(2) "$$SLACK_REPORT_CHECK" $(SLACK_DIR)/$(2)_$(1).rpt
endef

# The layout is not a prerequisite, so that a report on another build folder
# never starts its stages.
slack-report:
	for file in $(SLACK_DB) $(SLACK_SPEF_DIR)/SS.spef $(SLACK_SPEF_DIR)/FF.spef; do \
		test -s $$file || { echo "$$file is missing"; exit 1; }; \
	done
	mkdir -p $(SLACK_DIR)
	$(call slack_session,SS,setup)
	$(call slack_session,FF,hold)
	cat $(SLACK_DIR)/setup_SS.rpt $(SLACK_DIR)/hold_FF.rpt

# the same layout at the 1.1 GHz grade's period
slack-report-1g1:
	$(MAKE) slack-report CORE_PERIOD=909 SLACK_DIR=build/slack-1g1 SLACK_SPEF_DIR=build/signoff/csx/parasitics
