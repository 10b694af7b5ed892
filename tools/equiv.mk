# Equivalence of the placed netlist

EQUIV_EXE := eqcheck
EQUIV_DIR := $(BUILD)/equiv
EQUIV_PLACED := $(BUILD)/flow/results/asap7/phyllite_lru/base/3_6_place_repair_timing.odb
EQUIV_BUDGET_S := 1800
EQUIV_REMOVED_PORTS := scan_out

# Read the top, sources, macros and clocks of the design
EQUIV_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
EQUIV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
EQUIV_CLOCKS := $(shell python3 -c \
  'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

# Take the slow-corner libraries, macros last
# The checker refuses a path through a symbolic link, so the kit's own folder
# is named here rather than the platform's links to it.
EQUIV_LIB_DIR := $(realpath $(KIT)/lib/NLDM)
EQUIV_LIBS := $(foreach vt,LVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# Stamp the inputs by content
EQUIV_IN := $(shell flow/stamp.sh $(STAMPS)/equiv.in design.json $(EQUIV_RTL) $(EQUIV_LIBS) \
  $(EQUIV_PLACED) $(SYNTH_DIR)/stages/hints.lec $(SYNTH_DIR)/stages/ladder.txt \
  flow/write_netlist.tcl tools/equiv.mk)

# Quote a list for the job file
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA := ,
equiv_list = [$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(patsubst %,'%',$(1))))]

# Copy a netlist without the given output ports, which become wires
define EQUIV_CUT_SCRIPT
import re
import sys

source, target = sys.argv[1:3]
ports = sys.argv[3:]
text = open(source).read()
header, semicolon, body = text.partition(';')
opening = header.index('(') + 1
names = [name.strip() for name in header[opening:header.rindex(')')].split(',')]
for port in ports:
    if port not in names:
        sys.exit(f'equiv: {source} has no port {port}')
    names.remove(port)
    declaration = r'^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?' + re.escape(port) + r'\s*;)'
    body, count = re.subn(declaration, r'\1wire\2', body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'equiv: {source} declares no output {port}')
header = header[:opening] + ',\n    '.join(names) + ')'
open(target, 'w').write(header + semicolon + body)
print(f'equiv: {target} is the netlist without {", ".join(ports)}')
endef

.PHONY: equiv

equiv: place $(STAMPS)/equiv.done
	@cat $(STAMPS)/equiv.done

# The stamp holds the verdict of the last pass
$(STAMPS)/equiv.done: export EQUIV_CUT = $(value EQUIV_CUT_SCRIPT)
$(STAMPS)/equiv.done: $(EQUIV_IN) $(STAMPS)/place.done
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	@echo "equiv: writing the netlist of $(EQUIV_PLACED)"
	ODB=$(EQUIV_PLACED) NETLIST=$(EQUIV_DIR)/placed.v $(OPENROAD_EXE) -no_init -no_splash -exit \
	  flow/write_netlist.tcl 2>&1 | tee $(EQUIV_DIR)/netlist.log
	test -s $(EQUIV_DIR)/placed.v

	@echo "equiv: taking the scan outputs off a copy of the netlist"
	python3 -c "$$EQUIV_CUT" $(EQUIV_DIR)/placed.v $(EQUIV_DIR)/in/placed.v $(EQUIV_REMOVED_PORTS)

	@echo "equiv: writing the reference from the RTL, with the macros as black boxes"
	$(SYNTH_EXE) ref --top $(EQUIV_TOP) --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(EQUIV_MACROS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL) \
	  2>&1 | tee $(EQUIV_DIR)/reference.log
	test -s $(EQUIV_DIR)/in/reference.v

	@echo "equiv: copying the synthesis stages as hints"
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	test -s $(EQUIV_DIR)/in/stages/hints.lec

	@echo "equiv: writing the job"
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(EQUIV_TOP)'" \
	  "verilog_design2_top: '$(EQUIV_TOP)'" \
	  "liberty_files: $(call equiv_list,$(EQUIV_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call equiv_list,$(EQUIV_CLOCKS))" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  > $(EQUIV_DIR)/job.yaml

# Run in the real folder, since the checker refuses a path through a symbolic
# link and inputs that lie in its working folder
	@echo "equiv: proving the netlist against the reference, within $(EQUIV_BUDGET_S) s"
	cd "$$(readlink -f $(EQUIV_DIR))" && status=0 && \
	{ $(EQUIV_EXE) --config job.yaml 2>&1 | tee eqcheck.out || status=$$?; } && \
	case $$status in \
	  1) reason="not equivalent" ;; \
	  2) reason="no answer, which can hide a real fault" ;; \
	  3) reason="the netlist was refused" ;; \
	  4) reason="the job, a library or the reference was refused" ;; \
	  5) reason="the checker could not run" ;; \
	  *) reason="an exit the checker does not give, such as a missing tool or a crash" ;; \
	esac && \
	if [ $$status -ne 0 ]; then \
	  echo "equiv: FAILED with exit $$status, $$reason"; \
	  grep -h 'Verdict:' eqcheck.out || echo "equiv: the checker gave no verdict"; \
	  exit 1; \
	fi
	grep -h 'Verdict:' $(EQUIV_DIR)/eqcheck.out | sed 's/.*Verdict: /equiv: passed, /' > $@
