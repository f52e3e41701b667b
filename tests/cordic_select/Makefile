# Equivalence of the both-direction CORDIC iteration with the single-adder one

PROVE = yosys -q -p "read_verilog ../../rtl/prefix_black.v ../../rtl/prefix_grey.v ../../rtl/prefix_adder.v \
    ../../rtl/cordic_iteration.v cordic_select_miter.v; chparam -set SHIFT_OFFSET $(1) cordic_select_miter; \
    hierarchy -top cordic_select_miter; proc; setattr -mod -unset keep_hierarchy *; flatten; opt_clean; \
    techmap; opt; aigmap; write_aiger -zinit $(2).aig" 2> /dev/null && \
    yosys-abc -c "read_aiger $(2).aig; strash; iprove" > $(2).log 2>&1

.PHONY: all fail-demo
all:
	@echo "cordic_select: proving the both-direction iteration equal to the single-adder one at shifts 1 to 15"
	@$(call PROVE,0,prove)
	@grep -q "^UNSATISFIABLE" prove.log && echo "cordic_select: PASS, the miter's output is 0 for every input" || \
	  { cat prove.log; echo "cordic_select: FAIL"; exit 1; }

# The same proof with each both-direction iteration shifted by 2 more than its partner: it must fail
fail-demo:
	@echo "cordic_select: fail demo, each pair's shifts differing by 2"
	@$(call PROVE,2,fail_demo)
	@grep -q "^SATISFIABLE" fail_demo.log && echo "cordic_select: fail demo found a differing input, as it must" || \
	  { cat fail_demo.log; echo "cordic_select: fail demo did not fail"; exit 1; }
