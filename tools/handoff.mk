# Hand-off views of the base and production revisions, with laypnr's abstract writer

HANDOFF_DIR ?= build/handoff
HANDOFF_CORES ?= 4

# Base revision, from the layout and its sign-off run
HANDOFF_BASE_LAYOUT ?= $(LAYOUT_DIR)
HANDOFF_BASE_ODB ?= $(HANDOFF_BASE_LAYOUT)/results/sky130hd/dufftown_scu/base/6_final.odb
HANDOFF_BASE_CONSTRAINTS ?= constraints
HANDOFF_BASE_SIGNOFF ?= build/signoff/dufftown_scu

# Production revision, from the ECO's layout and its sign-off run
HANDOFF_PRODUCTION_LAYOUT ?= build/eco/layout
HANDOFF_PRODUCTION_ODB ?= $(HANDOFF_PRODUCTION_LAYOUT)/results/sky130hd/dufftown_scu/base/6_final.odb
HANDOFF_PRODUCTION_CONSTRAINTS ?= build/eco/constraints
HANDOFF_PRODUCTION_SIGNOFF ?= build/signoff/dufftown_scu_eco

# 125 MHz speed grade, from its own layout, constraints and sign-off run
HANDOFF_FAST_LAYOUT ?= build/fast/eco/layout
HANDOFF_FAST_ODB ?= $(HANDOFF_FAST_LAYOUT)/results/sky130hd/dufftown_scu/base/6_final.odb
HANDOFF_FAST_CONSTRAINTS ?= constraints/fast
HANDOFF_FAST_SIGNOFF ?= build/signoff/dufftown_scu_fast

# The spare-cell revision and the metal revision, production constraints
HANDOFF_SPARE_LAYOUT ?= build/spare/layout
HANDOFF_SPARE_ODB ?= $(HANDOFF_SPARE_LAYOUT)/results/sky130hd/dufftown_scu/base/6_final.odb
HANDOFF_SPARE_SIGNOFF ?= build/signoff/dufftown_scu_spare
HANDOFF_METAL_LAYOUT ?= build/metal/layout
HANDOFF_METAL_ODB ?= $(HANDOFF_METAL_LAYOUT)/results/sky130hd/dufftown_scu/base/6_final.odb
HANDOFF_METAL_SIGNOFF ?= build/signoff/dufftown_scu_metal

# Corners as the flow, sign-off and the kit name them
HANDOFF_CORNERS = slow:slow:ss_100C_1v60 typ:typical:tt_025C_1v80 fast:fast:ff_n40C_1v95
CELL_TIMING = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_TIMING = $(abspath $(wildcard $(LAYOUT_VIEWS)/*_TT_1p8V_25C.lib))

# The abstract writer runs in a work folder of its own, so that the layout's
# results are only read
HANDOFF_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(HANDOFF_SCRIPTS)/config.mk) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(HANDOFF_CORES) \
  SRAM_VIEWS=$(abspath $(LAYOUT_VIEWS)) \
  TYP_LIB_FILES="$(CELL_TIMING)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_TIMING)"

HANDOFF_SCRIPTS = $(LAYOUT_SCRIPTS)

.PHONY: handoff handoff-base handoff-production handoff-fast handoff-spare handoff-metal clock-report

handoff: handoff-base handoff-production handoff-fast handoff-spare handoff-metal

handoff-base: HANDOFF_REVISION = base
handoff-base: HANDOFF_LAYOUT = $(HANDOFF_BASE_LAYOUT)
handoff-base: HANDOFF_ODB = $(HANDOFF_BASE_ODB)
handoff-base: HANDOFF_CONSTRAINTS = $(HANDOFF_BASE_CONSTRAINTS)
handoff-base: HANDOFF_SIGNOFF = $(HANDOFF_BASE_SIGNOFF)
handoff-base: $(addprefix $(HANDOFF_BASE_LAYOUT)/,final.gds final.v final.def) $(HANDOFF_BASE_ODB) \
  $(HANDOFF_BASE_CONSTRAINTS)/func.sdc $(HANDOFF_BASE_CONSTRAINTS)/shift.sdc scripts/clock_report.tcl
	$(handoff_views)

handoff-production: HANDOFF_REVISION = production
handoff-production: HANDOFF_LAYOUT = $(HANDOFF_PRODUCTION_LAYOUT)
handoff-production: HANDOFF_ODB = $(HANDOFF_PRODUCTION_ODB)
handoff-production: HANDOFF_CONSTRAINTS = $(HANDOFF_PRODUCTION_CONSTRAINTS)
handoff-production: HANDOFF_SIGNOFF = $(HANDOFF_PRODUCTION_SIGNOFF)
handoff-production: $(addprefix $(HANDOFF_PRODUCTION_LAYOUT)/,final.gds final.v final.def) $(HANDOFF_PRODUCTION_ODB) \
  $(HANDOFF_PRODUCTION_CONSTRAINTS)/func.sdc $(HANDOFF_PRODUCTION_CONSTRAINTS)/shift.sdc scripts/clock_report.tcl
	$(handoff_views)

handoff-fast: HANDOFF_REVISION = fast
handoff-fast: HANDOFF_LAYOUT = $(HANDOFF_FAST_LAYOUT)
handoff-fast: HANDOFF_ODB = $(HANDOFF_FAST_ODB)
handoff-fast: HANDOFF_CONSTRAINTS = $(HANDOFF_FAST_CONSTRAINTS)
handoff-fast: HANDOFF_SIGNOFF = $(HANDOFF_FAST_SIGNOFF)
handoff-fast: HANDOFF_SCRIPTS = flow/fast
handoff-fast: CLOCK_REPORT_GROUPS = $(abspath scripts/fast_clock_groups.tcl)
handoff-fast: $(addprefix $(HANDOFF_FAST_LAYOUT)/,final.gds final.v final.def) $(HANDOFF_FAST_ODB) \
  $(HANDOFF_FAST_CONSTRAINTS)/func.sdc $(HANDOFF_FAST_CONSTRAINTS)/shift.sdc scripts/clock_report.tcl
	$(handoff_views)

handoff-spare: HANDOFF_REVISION = spare
handoff-spare: HANDOFF_LAYOUT = $(HANDOFF_SPARE_LAYOUT)
handoff-spare: HANDOFF_ODB = $(HANDOFF_SPARE_ODB)
handoff-spare: HANDOFF_CONSTRAINTS = $(HANDOFF_PRODUCTION_CONSTRAINTS)
handoff-spare: HANDOFF_SIGNOFF = $(HANDOFF_SPARE_SIGNOFF)
handoff-spare: $(addprefix $(HANDOFF_SPARE_LAYOUT)/,final.gds final.v final.def) $(HANDOFF_SPARE_ODB) \
  $(HANDOFF_PRODUCTION_CONSTRAINTS)/func.sdc $(HANDOFF_PRODUCTION_CONSTRAINTS)/shift.sdc scripts/clock_report.tcl
	$(handoff_views)

handoff-metal: HANDOFF_REVISION = metal
handoff-metal: HANDOFF_LAYOUT = $(HANDOFF_METAL_LAYOUT)
handoff-metal: HANDOFF_ODB = $(HANDOFF_METAL_ODB)
handoff-metal: HANDOFF_CONSTRAINTS = $(HANDOFF_PRODUCTION_CONSTRAINTS)
handoff-metal: HANDOFF_SIGNOFF = $(HANDOFF_METAL_SIGNOFF)
handoff-metal: $(addprefix $(HANDOFF_METAL_LAYOUT)/,final.gds final.v final.def) $(HANDOFF_METAL_ODB) \
  $(HANDOFF_PRODUCTION_CONSTRAINTS)/func.sdc $(HANDOFF_PRODUCTION_CONSTRAINTS)/shift.sdc scripts/clock_report.tcl
	$(handoff_views)

# One revision: every timing model in a session of its own, because with
# several corners loaded the fast model gets the slow corner's clock-to-output
# and hides hold misses. Each session reads that corner's SPEF from sign-off
# and the functional constraints without their input drivers, which name the
# slow library and would be counted into every arc. SIGNOFF_ROLE gives the
# SRAMs the derate of the corner, as in sign-off. laypnr's read_spef passes
# over nets that it does not know without a word, so the summary first checks
# instead that the sign-off run judged this DEF.
define handoff_views
test -f $(HANDOFF_SIGNOFF)/report.json || { echo "handoff: no sign-off run in $(HANDOFF_SIGNOFF)"; exit 1; }
rm -rf $(HANDOFF_DIR)/$(HANDOFF_REVISION) $(HANDOFF_WORK)
mkdir -p $(HANDOFF_DIR)/$(HANDOFF_REVISION) $(HANDOFF_RESULTS)
$(PYTHON) -c "$$HANDOFF_SUMMARY" $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_LAYOUT)/final.def \
  > $(HANDOFF_DIR)/$(HANDOFF_REVISION)/signoff.txt || { rm $(HANDOFF_DIR)/$(HANDOFF_REVISION)/signoff.txt; exit 1; }
ln -sf $(abspath $(HANDOFF_ODB)) $(HANDOFF_RESULTS)/6_abstract.odb
(echo 'set ::clock_tree_built 1'; grep -v '^set_driving_cell' $(HANDOFF_CONSTRAINTS)/func.sdc) > $(HANDOFF_RESULTS)/6_abstract.sdc
for entry in $(HANDOFF_CORNERS); do \
  IFS=: read corner role name <<< "$$entry"; \
  spef=$(abspath $(HANDOFF_SIGNOFF))/parasitics/$$name.spef; \
  test -f $$spef || { echo "handoff: no parasitics for $$name in $(HANDOFF_SIGNOFF)"; exit 1; }; \
  ln -sf $$spef $(HANDOFF_RESULTS)/6_abstract.spef; \
  SIGNOFF_ROLE=$$role $(HANDOFF_FLOW) WORK_HOME=$(HANDOFF_WORK) CORNERS=$$corner ABSTRACT_SOURCE=6_abstract \
    do-generate_abstract > $(HANDOFF_WORK)/abstract_$$name.log 2>&1 || { tail -5 $(HANDOFF_WORK)/abstract_$$name.log; exit 1; }; \
  sed '0,/^library (dufftown_scu)/s//library (dufftown_scu_'$$name')/' $(HANDOFF_RESULTS)/dufftown_scu_$$corner.lib \
    > $(HANDOFF_DIR)/$(HANDOFF_REVISION)/dufftown_scu_$$name.lib; \
  cp $$spef $(HANDOFF_DIR)/$(HANDOFF_REVISION)/dufftown_scu_$$name.spef; \
done
$(PYTHON) -c "$$HANDOFF_NOTCH" $(HANDOFF_KEEPOUT) < $(HANDOFF_RESULTS)/dufftown_scu.lef > $(HANDOFF_DIR)/$(HANDOFF_REVISION)/dufftown_scu.lef
cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_DIR)/$(HANDOFF_REVISION)/dufftown_scu.gds
cp $(HANDOFF_LAYOUT)/final.v $(HANDOFF_DIR)/$(HANDOFF_REVISION)/dufftown_scu.v
cp $(HANDOFF_LAYOUT)/final.def $(HANDOFF_DIR)/$(HANDOFF_REVISION)/dufftown_scu.def
cp $(HANDOFF_CONSTRAINTS)/func.sdc $(HANDOFF_CONSTRAINTS)/shift.sdc $(HANDOFF_DIR)/$(HANDOFF_REVISION)/
cp $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_DIR)/$(HANDOFF_REVISION)/signoff_report.json
$(call clock_report,$(HANDOFF_LAYOUT)/final.def,$(HANDOFF_SIGNOFF)/parasitics,$(HANDOFF_CONSTRAINTS)/func.sdc,$(HANDOFF_DIR)/$(HANDOFF_REVISION))
ls -l $(HANDOFF_DIR)/$(HANDOFF_REVISION)
endef
HANDOFF_WORK = $(abspath $(HANDOFF_DIR)/work/$(HANDOFF_REVISION))
HANDOFF_RESULTS = $(HANDOFF_WORK)/results/sky130hd/dufftown_scu/base

# The abstract writer obstructs the whole outline on every layer. The chip
# places its monitor in the keep-out square and may route over it, so the
# square is cut out of each obstruction.
HANDOFF_KEEPOUT = 350
define HANDOFF_NOTCH
import re, sys
keepout = float(sys.argv[1])
text = sys.stdin.read()
width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
left, bottom = width - keepout, height - keepout
start = text.index("\n  OBS\n")
end = text.index("\n  END\n", start)
def cut(match):
    x1, y1, x2, y2 = map(float, match.group(2).split())
    if x2 <= left or y2 <= bottom:
        return match.group(0)
    pieces = []
    if x1 < left:
        pieces.append((x1, y1, left, y2))
    if y1 < bottom:
        pieces.append((max(x1, left), y1, x2, bottom))
    numbers = [" ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in piece) for piece in pieces]
    return "".join(f"{match.group(1)}RECT  {values} ;\n" for values in numbers)
body = re.sub(r"( +)RECT +([-0-9. ]+) ;\n", cut, text[start:end + 1])
sys.stdout.write(text[:start] + body + text[end + 1:])
endef
export HANDOFF_NOTCH

# The verdict, the checks and the slack, clock, IR-drop and frozen lines of a
# sign-off run, which must have judged the DEF that is handed off
define HANDOFF_SUMMARY
import hashlib, json, sys
report = json.load(open(sys.argv[1]))
digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest()
judged = [path for path, value in report["inputs"].items() if value == digest]
if not judged:
    sys.exit(f"handoff: the sign-off run in {sys.argv[1]} did not judge {sys.argv[2]}")
checks = report["checks"]
print(f"SIGNOFF {report['verdict'].upper()} {report['name']} (release {report['release']})")
print(f"layout {judged[0]} sha256 {digest}")
print("")
for name, check in checks.items():
    print(f"{check['status']:5} {name}")
for group in ("slack", "clocks", "ir", "frozen"):
    print("")
    for item in checks.get(group, {}).get("items", []):
        print(f"{item['status']:5} {group}/{item['name']}: {item['text']}")
        if "pending" in item:
            print(f"      pending: {item['pending']}")
endef
export HANDOFF_SUMMARY

# Clock insertion delay and skew of a routed layout, one session and one text
# file a corner: make clock-report CLOCK_LAYOUT=... CLOCK_PARASITICS=...
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_LAYOUT ?= $(LAYOUT_DIR)
CLOCK_PARASITICS ?= $(HANDOFF_BASE_SIGNOFF)/parasitics
CLOCK_SDC ?= constraints/func.sdc
CLOCK_OUT ?= build/clock_report
# A script that adds the speed grade's groups (each window, each SRAM) to the report
CLOCK_REPORT_GROUPS ?=

clock-report: $(CLOCK_LAYOUT)/final.def scripts/clock_report.tcl
	$(call clock_report,$(CLOCK_LAYOUT)/final.def,$(CLOCK_PARASITICS),$(CLOCK_SDC),$(CLOCK_OUT))

define clock_report
mkdir -p $(4)
rm -f $(4)/clock_*.txt
for corner in $(CLOCK_CORNERS); do \
  CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DEF=$(abspath $(1)) CLOCK_REPORT_LEFS="$(LAYOUT_LEFS)" \
  CLOCK_REPORT_LIBS="$(CELL_TIMING)/sky130_fd_sc_hd__$$corner.lib $(SRAM_TIMING)" \
  CLOCK_REPORT_SPEF=$(abspath $(2))/$$corner.spef CLOCK_REPORT_SDC=$(abspath $(3)) CLOCK_REPORT_GROUPS=$(CLOCK_REPORT_GROUPS) \
  CLOCK_REPORT_FILE=$(abspath $(4))/clock_$$corner.txt \
    openroad -threads $(HANDOFF_CORES) -exit -no_splash scripts/clock_report.tcl > $(4)/clock_$$corner.log 2>&1 \
    || { grep -h '^Error' $(4)/clock_$$corner.log; exit 1; }; \
done
endef
