# Project's own checks, included by the Makefile. Each writes its row in signoff/pending when it misses
# and removes it when it passes. own-bad runs each check on a bad input, which it must fail.

OWN_THREADS ?= 3
OWN_RUN := NUM_CORES=$(OWN_THREADS) PYTHONDONTWRITEBYTECODE=1 python3
OWN_BUILD ?= build/own
SIGNOFF_OUT ?= build/signoff

# What the checks read: sign-off's runs of both levels (one folder a level), the slice's build, the top's
# synthesis and the RTL
OWN_SIGNOFF ?= $(SIGNOFF_OUT)
OWN_SLICE_BUILD ?= $(SLICE_BUILD)
OWN_TOP_SYNTH ?= $(TOP_BUILD)
OWN_RTL_FROM ?= .

# Netlists for the four-state and scan runs: sign-off's export of each level's final layout
OWN_TOP_NETLIST ?= $(OWN_SIGNOFF)/cpd_top/layout/final.v
OWN_SLICE_NETLIST ?= $(OWN_SIGNOFF)/cpd_slice/layout/final.v

.PHONY: own own-fourstate own-fourstate-netlist own-scan-shift own-flat-timing own-boundary-hold own-targets own-bad

# Every check runs, and the target fails at the end if any of them missed
OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))
own:
	status=0; \
	for target in own-fourstate own-fourstate-netlist own-scan-shift own-flat-timing own-boundary-hold own-targets; do \
		$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$target || status=1; \
	done; \
	exit $$status

export OWN_KEY_SUFFIX

own-fourstate:
	$(OWN_RUN) scripts/own/fourstate.py --rtl-from $(OWN_RTL_FROM) --work $(OWN_BUILD)/fourstate

# The same bench on the final netlists, with the kit's cell models
own-fourstate-netlist:
	$(OWN_RUN) scripts/own/fourstate.py --netlist $(OWN_TOP_NETLIST) --slice-netlist $(OWN_SLICE_NETLIST) \
		--work $(OWN_BUILD)/fourstate_netlist

# Every chain of both levels, flat: the top's four and each slice's four through the top's ports
own-scan-shift:
	$(OWN_RUN) scripts/own/scan_shift.py --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_SLICE_NETLIST) --top cpd_top \
		--chains $(TOP_BUILD)/scan_chains.txt --slice-chains $(OWN_SLICE_BUILD)/scan_chains.txt --work $(OWN_BUILD)/scan_shift

own-flat-timing:
	$(OWN_RUN) scripts/own/flat_timing.py --signoff $(OWN_SIGNOFF) --work $(OWN_BUILD)/flat

# The top's hold view of the slices' pins against flat timing, at FF in func, on flat timing's stitched
# parasitics
own-boundary-hold:
	$(OWN_RUN) scripts/own/boundary_hold.py --signoff $(OWN_SIGNOFF) --slice-views $(OWN_SLICE_BUILD)/views \
		--flat-spef $(OWN_BUILD)/flat/spef/FF.spef --work $(OWN_BUILD)/boundary

# Port-register skew reads the clock arrivals that flat timing wrote. OWN_TARGETS_ECO gives an ECO's patch
# and reference netlist to the census.
own-targets:
	$(OWN_RUN) scripts/own/targets.py --signoff $(OWN_SIGNOFF) --flat-reports $(OWN_BUILD)/flat/func \
		--slice-db $(OWN_SLICE_BUILD)/final.odb --top-db $(TOP_BUILD)/final.odb \
		--slice-netlist $(OWN_SLICE_BUILD)/1_synth.v --slice-stat $(OWN_SLICE_BUILD)/synth_stat.txt \
		--top-netlist $(OWN_TOP_SYNTH)/1_synth.v --top-stat $(OWN_TOP_SYNTH)/synth_stat.txt $(OWN_TARGETS_ECO) \
		--work $(OWN_BUILD)/targets

# Bad inputs. Their rows go to a scratch list, and each run must miss with the named fault.
OWN_BAD := $(OWN_BUILD)/bad
OWN_BAD_RUN := OWN_PENDING=$(OWN_BAD)/pending $(OWN_RUN)
own-bad:
	rm -rf $(OWN_BAD)
	mkdir -p $(OWN_BAD)/checkout
	cp -r rtl $(OWN_BAD)/checkout/
	sed -i '/stage2_valid <= 1.b0;/d' $(OWN_BAD)/checkout/rtl/top/cpd_passthru.v
	! $(OWN_BAD_RUN) scripts/own/fourstate.py --rtl-from $(OWN_BAD)/checkout --work $(OWN_BAD)/fourstate \
		> $(OWN_BAD)/fourstate.out
	grep -q 'X/Z on pt_out_valid' $(OWN_BAD)/fourstate.out
	$(OWN_BAD_RUN) scripts/own/scan_shift.py --netlist tests/own/scan_small.v --top scan_small \
		--chains tests/own/scan_small.chains --work $(OWN_BAD)/scan_good
	! $(OWN_BAD_RUN) scripts/own/scan_shift.py --netlist tests/own/scan_small_broken.v --top scan_small \
		--chains tests/own/scan_small.chains --work $(OWN_BAD)/scan_broken > $(OWN_BAD)/scan_shift.out
	grep -q 'scan_out\[0\] stays at 0' $(OWN_BAD)/scan_shift.out
	grep -q 'reaches scan_out\[1\] after 1 cycles and inverted, expected 2' $(OWN_BAD)/scan_shift.out
	! $(OWN_BAD_RUN) scripts/own/flat_timing.py --signoff $(OWN_BAD)/no_signoff_run --work $(OWN_BAD)/flat \
		> $(OWN_BAD)/flat_timing.out
	grep -q 'cannot run: no top netlist' $(OWN_BAD)/flat_timing.out
	$(OWN_BAD_RUN) scripts/own/spef_stitch.py --top tests/own/flat_top.spef --slice tests/own/flat_slice.spef \
		--output $(OWN_BAD)/flat_stitch/good.spef > $(OWN_BAD)/flat_stitch_good.out
	! $(OWN_BAD_RUN) scripts/own/flat_timing.py --signoff $(OWN_BAD)/no_signoff_run --top-spef tests/own/flat_top.spef \
		--slice-spef tests/own/flat_slice_no_port.spef --modes func --work $(OWN_BAD)/flat_stitch > $(OWN_BAD)/flat_stitch.out
	grep -q 'without a port net in tests/own/flat_slice_no_port.spef: 1, first u_slice_0:ring_out' $(OWN_BAD)/flat_stitch.out
	! $(OWN_BAD_RUN) scripts/own/targets.py --slice-figures tests/own/targets_bad_slice.figures \
		--top-figures tests/own/targets_bad_top.figures --slice-stat tests/own/targets_bad_slice_stat.txt \
		--top-stat tests/own/targets_bad_top_stat.txt --signoff tests/own/ir_bad \
		--flat-reports $(OWN_BAD)/flat/func --work $(OWN_BAD)/targets > $(OWN_BAD)/targets.out
	for key in utilization channel_width slvt_share synthesis_cells port_clock_skew level_clock_balance ir_drop; do \
		grep -q "^MISS $$key:" $(OWN_BAD)/targets.out || { echo "own-bad: $$key passed a bad input"; exit 1; }; done
	grep -q '^MISS synthesis_cells: 219,957 cells at synthesis .* 14.0% over 193,000' $(OWN_BAD)/targets.out
	grep -q '^MISS synthesis_cells: 3 placed instances of cpd_top are of no kind' $(OWN_BAD)/targets.out
	for level in slice top; do sed 's/^FIGURE clock_port_sinks \(\S*\) .*/FIGURE clock_port_sinks \1 1/' \
		tests/own/targets_bad_$$level.figures > $(OWN_BAD)/targets_tree_$$level.figures; done
	python3 tests/own/flat_unbalanced.py $(OWN_BAD)/flat_unbalanced
	! $(OWN_BAD_RUN) scripts/own/targets.py --only port_clock_skew level_clock_balance \
		--slice-figures $(OWN_BAD)/targets_tree_slice.figures --top-figures $(OWN_BAD)/targets_tree_top.figures \
		--flat-reports $(OWN_BAD)/flat_unbalanced --work $(OWN_BAD)/targets_tree > $(OWN_BAD)/targets_tree.out
	grep -q '^MISS port_clock_skew: clk at slow: .* 1 of 10 port registers over 47 ps' $(OWN_BAD)/targets_tree.out
	grep -q '^MISS level_clock_balance: clk at slow: .* 50.0 ps from cpd_top to u_slice_5, over 15 ps' \
		$(OWN_BAD)/targets_tree.out
	! $(OWN_BAD_RUN) scripts/own/boundary_hold.py --top-table tests/own/boundary_bad_top.tsv \
		--flat-table tests/own/boundary_flat.tsv --work $(OWN_BAD)/boundary > $(OWN_BAD)/boundary.out
	grep -q '^MISS boundary_hold: 1 of 2 slice pins read hold more than 10 ps better in the top.s view than flat, worst u_slice_0/a: top 45.5 ps, flat 30.0 ps' \
		$(OWN_BAD)/boundary.out
	grep -q '^MISS boundary_hold: worst hold over the slice pins 45.5 ps in the top.s view, 30.0 ps flat' $(OWN_BAD)/boundary.out
	@echo "own-bad: every check missed its bad input"
