# Metal-only ECOs

# ECO folders
# ECO=NAME selects eco/NAME. A make signoff builds and judges every folder of ECO_ROOT.
ECO_ROOT ?= eco
ECO_NAMES ?= $(notdir $(patsubst %/,%,$(wildcard $(ECO_ROOT)/*/)))
ECO_RTL ?= rtl
ECO_TESTS ?= tb
ECO_TEMPLATE ?= $(FLOW_KIT)/eco_signoff_template.toml
ECO_FILES = connections.txt rtl.patch test.patch signoff.toml

ECO_SOURCE = $(ECO_ROOT)/$(ECO)
ECO_BUILD = $(BUILD)/eco/$(ECO)
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_CONFIG = $(ECO_SOURCE)/signoff.toml

# Released layout that the ECO starts from
# An ECO on an earlier revision names that revision's folder in its file base, and starts from its
# patched layout, which make builds first.
ECO_ON = $(strip $(if $(wildcard $(ECO_SOURCE)/base),$(file < $(ECO_SOURCE)/base)))
ECO_BASE ?= $(if $(ECO_ON),$(BUILD)/eco/$(ECO_ON)/flow,$(FLOW_BUILD))
ECO_BASE_VIEWS = $(if $(ECO_ON),eco-base,$(ECO_BASE)/final.def $(ECO_BASE)/final.odb)
eco_chain = $(1) $(if $(wildcard $(ECO_ROOT)/$(1)/base),$(call eco_chain,$(strip $(file < $(ECO_ROOT)/$(1)/base))))

.PHONY: eco-new eco-check eco-copy eco-synth eco-base eco-layout eco-signoff eco-bench eco-bench-all \
  eco-clock-report eco-net-report

# Start an ECO folder from the template
eco-new:
	@test -n "$(ECO)" || { echo "eco: name the new ECO with ECO=NAME"; exit 1; }
	@test ! -e $(ECO_SOURCE) || { echo "eco: $(ECO_SOURCE) exists"; exit 1; }
	@mkdir -p $(ECO_SOURCE)
	sed -e 's/@TOP@/$(TOP)/g' -e 's/@ECO@/$(ECO)/g' $(ECO_TEMPLATE) > $(ECO_SOURCE)/signoff.toml
	touch $(ECO_SOURCE)/rtl.patch $(ECO_SOURCE)/test.patch
	echo "# Connection changes of $(ECO)" > $(ECO_SOURCE)/connections.txt

eco-check:
	@test -n "$(ECO)" || { echo "eco: name the ECO with ECO=NAME ($(or $(ECO_NAMES),none in $(ECO_ROOT)))"; exit 1; }
	@for file in $(ECO_FILES); do \
	  test -f $(ECO_SOURCE)/$$file || { echo "eco: $(ECO_SOURCE)/$$file is missing"; exit 1; }; \
	done

# Patch copies of the RTL and the testbench
# The patches are applied to copies, because the released RTL and testbench must keep building the
# released layout. Fuzz, a rejected hunk or a file outside the copied folder stops the copy, and a
# file that a patch creates is added at the end of its list in the copy's design description.
define ECO_COPY_SCRIPT
import json
import subprocess
import sys
from pathlib import Path

design_file, copy, rtl, tests, rtl_patch, test_patch = sys.argv[1:]
copy = Path(copy)


def touched(patch):
    lines = patch.read_text().splitlines()
    for old, new in zip(lines, lines[1:]):
        if old.startswith("--- ") and new.startswith("+++ "):
            names = [line[4:].split("\t")[0].strip() for line in (old, new)]
            yield [None if name == "/dev/null" else name.split("/", 1)[-1] for name in names]


def inside(name, folder):
    return name == folder or name.startswith(folder + "/")


changes = {rtl: ([], []), tests: ([], [])}
for patch, folder in ((Path(rtl_patch), rtl), (Path(test_patch), tests)):
    if not patch.read_text().strip():
        print(f"eco: {patch} is empty")
        continue
    created, deleted = changes[folder]
    for old, new in touched(patch):
        for name in (old, new):
            if name is not None and not inside(name, folder):
                sys.exit(f"eco: {patch} changes {name}, outside {folder}/")
        if old is None:
            created.append(new)
        if new is None:
            deleted.append(old)
    print(f"eco: applying {patch}")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                             "--reject-file=-", "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    if result.returncode != 0:
        sys.exit(f"eco: {patch} does not apply exactly to {folder}/")


def moved(names, folder, sources=False):
    created, deleted = changes[folder]
    kept = [name for name in names or [] if name not in deleted]
    if sources:
        kept += [name for name in created if name.endswith((".sv", ".v")) and name not in kept]
    return [str(copy / name) if inside(name, folder) else name for name in kept]


design = json.loads(Path(design_file).read_text())
design["files"] = moved(design["files"], rtl, sources=True)
design["inc"] = moved(design.get("inc"), rtl)
bench = design.get("bench") or {}
bench["files"] = moved(bench.get("files"), tests, sources=True)
for key in ("inc", "data"):
    if key in bench:
        bench[key] = moved(bench[key], tests)
(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco: wrote {copy / 'design.json'}")
endef
export ECO_COPY_SCRIPT

eco-copy: eco-check
	@echo "eco: copying $(ECO_RTL)/ and $(ECO_TESTS)/ into $(ECO_BUILD)"
	@rm -rf $(ECO_BUILD)/$(ECO_RTL) $(ECO_BUILD)/$(ECO_TESTS) $(ECO_DESIGN)
	@mkdir -p $(ECO_BUILD)
	@cp -RL --parents $(ECO_RTL) $(ECO_TESTS) $(ECO_BUILD)/
	@python3 -c "$$ECO_COPY_SCRIPT" $(DESIGN) $(ECO_BUILD) $(ECO_RTL) $(ECO_TESTS) \
	  $(ECO_SOURCE)/rtl.patch $(ECO_SOURCE)/test.patch

# Synthesize the patched RTL with the block's own rule
eco-synth: eco-copy
	$(MAKE) --no-print-directory synth DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_BUILD)/synth

# Build the earlier revision that the ECO starts from
eco-base: eco-check
	@test -f $(ECO_ROOT)/$(ECO_ON)/connections.txt || { echo "eco: $(ECO) starts from $(ECO_ON), which has no folder"; exit 1; }
	$(MAKE) --no-print-directory eco-layout ECO=$(ECO_ON)

# Apply the connection changes to the released layout
eco-layout: eco-check $(ECO_BASE_VIEWS) $(FLOW_TECH)
	$(MAKE) --no-print-directory metal-eco ECO_LIST=$(ECO_SOURCE)/connections.txt ECO_BASE=$(ECO_BASE) \
	  ECO_OUT=$(ECO_BUILD)/flow

# Sign-off of the ECO at the grade
ECO_SIGNOFF_OUT = $(BUILD)/signoff_eco_$(ECO)$(GRADE_SUFFIX)
ECO_SIGNOFF_RUN = signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_DEFINES) -D build=$(BUILD) -D base=$(ECO_BASE)

eco-signoff: eco-synth eco-layout eco-net-report
	@echo "eco: checks of $(ECO) into $(ECO_SIGNOFF_OUT)/full"
	$(ECO_SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)/full

# Time the ECO's clock taps and port registers at ss, tt and ff, as the route report does for the release
eco-clock-report: eco-layout
	@mkdir -p $(FLOW_BUILD)
	@$(call flow_extract,$(ECO_BUILD)/flow/final.def,eco_$(ECO),typical)
	$(foreach corner,slow typical fast,$(call clock_report_run,$(ECO_BUILD)/flow/final.odb,eco_$(ECO),$(corner),$(abspath \
	  $(FLOW_BUILD))/eco_$(ECO)_$(corner).spef);)
	@cat $(foreach corner,slow typical fast,$(FLOW_LOGS)/eco_$(ECO)_clock_$(corner).log) | grep "^clock_report:" \
	  > $(ECO_BUILD)/clock.txt
	@grep "tap spread\|port registers from\|PASS\|FAIL" $(ECO_BUILD)/clock.txt

# Report the changed nets at ss and ff, at every grade
# Each session loads one corner with one grade's constraints, so the sessions run side by side,
# each on its share of the flow's cores. A grade is timed with the SDC that GRADE_SDC names for it.
ECO_NET_GRADES ?= $(GRADE)
ECO_NET_CORNERS = slow fast
ECO_NET_SCRIPT = $(FLOW_KIT)/eco_net_report.tcl
ECO_NET_REPORT = $(ECO_BUILD)/net_report.txt
ECO_NET_WORK = $(ECO_BUILD)/net_report
ECO_NET_CHANGED = $(ECO_BUILD)/flow/work/changed_nets.txt
ECO_NET_REMOVED = $(ECO_BUILD)/flow/work/removed_nets.txt
eco_net_sdc = $(foreach GRADE,$(1),$(GRADE_SDC))
eco_net_file = $(ECO_NET_WORK)/$(1)_$(2).txt
eco_net_log = $(FLOW_LOGS)/eco_$(ECO)_nets_$(1)_$(2).log
eco_net_each = $(foreach grade,$(ECO_NET_GRADES),$(foreach corner,$(ECO_NET_CORNERS),$(call $(1),$(grade),$(corner))))
ECO_NET_SDCS = $(foreach grade,$(ECO_NET_GRADES),$(call eco_net_sdc,$(grade)))
ECO_NET_THREADS = $(shell expr $(FLOW_CORES) / $(words $(call eco_net_each,eco_net_file)) \| 1)
eco_net_run = $(FLOW_ORFS) NUM_CORES=$(ECO_NET_THREADS) run RUN_SCRIPT=$(abspath $(ECO_NET_SCRIPT)) \
  RUN_LOG_NAME_STEM=eco_$(ECO)_nets_$(1)_$(2) ECO_NET_DB=$(abspath $(ECO_BUILD)/flow/final.odb) ECO_NET_GRADE=$(1) \
  ECO_NET_CORNER=$(2) ECO_NET_SDC=$(call eco_net_sdc,$(1)) ECO_NET_SPEF=$(abspath $(FLOW_BUILD))/eco_$(ECO)_$(2).spef \
  ECO_NET_LIST=$(abspath $(ECO_NET_CHANGED)) ECO_NET_OUT=$(abspath $(call eco_net_file,$(1),$(2))) > /dev/null 2>&1 &
eco_net_session = $(1) $(2) $(call eco_net_file,$(1),$(2)) $(call eco_net_log,$(1),$(2))

$(ECO_NET_WORK)/inputs.sha: FORCE eco-layout
	@$(STAMP) $@ --text "$(ECO_NET_GRADES) $(ECO_NET_CORNERS) $(ECO_NET_SDCS)" \
	  $(addprefix $(ECO_BUILD)/flow/,final.def final.odb) $(ECO_NET_CHANGED) $(ECO_NET_REMOVED) $(ECO_NET_SDCS) \
	  $(FLOW_KIT)/derates.tcl $(SIGNOFF_SDC_HELPER) $(ECO_NET_SCRIPT) $(FLOW_KIT)/extract.tcl $(FLOW_KIT)/corners.mk \
	  $(TECH_DIR)/inputs.sha $(TECH_OUTPUTS)

# Extract, time every session at once, and write the report
# The report is written whole even when a net fails, and eco-net-report judges it.
$(ECO_NET_REPORT): $(ECO_NET_WORK)/inputs.sha
	@echo "eco: changed nets of $(ECO), grades $(ECO_NET_GRADES) at $(ECO_NET_CORNERS)"
	@mkdir -p $(FLOW_BUILD) $(ECO_NET_WORK)
	@rm -f $(call eco_net_each,eco_net_file)
	@$(call flow_extract,$(ECO_BUILD)/flow/final.def,eco_$(ECO))
	@$(call eco_net_each,eco_net_run) wait
	@cat $(call eco_net_each,eco_net_log) | grep "^eco_net_report:" || true
	@ECO_NET_TITLE="$(ECO)" ECO_NET_LAYOUT=$(ECO_BUILD)/flow/final.def ECO_NET_LIST=$(ECO_NET_CHANGED) \
	  ECO_NET_REMOVED=$(ECO_NET_REMOVED) ECO_NET_REPORT=$@ ECO_NET_SESSIONS="$(call eco_net_each,eco_net_session)" \
	  tclsh $(ECO_NET_SCRIPT)

eco-net-report: $(ECO_NET_REPORT)
	@sed -n '/^Summary$$/,$$p' $< | tail -n +2
	@tail -1 $< | grep -q "^net_report: PASS" || { echo "eco: the changed nets of $(ECO) fail, see $<"; exit 1; }

# Design description and patched testbench
eco-bench: eco-copy
	$(ECO_SIGNOFF_RUN) --only lock,design,bench --out $(ECO_SIGNOFF_OUT)/bench

# Patched testbench of every ECO folder
# Each folder runs even after another fails, so that one run lists every failing ECO.
eco-bench-all:
	@failed=0; \
	for eco in $(ECO_NAMES); do \
	  echo "eco: testbench of $$eco"; \
	  $(MAKE) --no-print-directory eco-bench ECO=$$eco || { failed=1; echo "eco: testbench of $$eco failed"; }; \
	done; \
	exit $$failed

# Physical ECO stage
-include $(FLOW_KIT)/metal_eco.mk
