# Equivalence of the parallel-prefix adder with the behavioural sum a + b + carry_in, at the widths that the
# despreader (16 bits) and the symbol counters (32 bits) use since the change after R6, and at the CORDIC's
# 20 bits. The despreader and the register file take the adder in place of the expressions
# 'x + y + c' one for one (commit a50913f).

PROVE = yosys -q -p "read_verilog ../../rtl/prefix_black.v ../../rtl/prefix_grey.v ../../rtl/prefix_adder.v \
    prefix_adder_miter.v; chparam -set WIDTH $(1) -set BROKEN $(2) prefix_adder_miter; \
    hierarchy -top prefix_adder_miter; proc; setattr -mod -unset keep_hierarchy *; flatten; opt_clean; \
    techmap; opt; aigmap; write_aiger -zinit $(3).aig" 2> /dev/null && \
    yosys-abc -c "read_aiger $(3).aig; strash; iprove" > $(3).log 2>&1

.PHONY: all fail-demo
all:
	@for w in 16 20 32; do \
	  $(call PROVE,$$w,0,prove_$$w); \
	  if grep -q "^UNSATISFIABLE" prove_$$w.log; then echo "prefix_equiv: $$w bits PASS, equal for every input"; \
	  else cat prove_$$w.log; echo "prefix_equiv: $$w bits FAIL"; exit 1; fi; done

# The reference without its carry in: the proof must find a differing input
fail-demo:
	@$(call PROVE,16,1,fail_demo)
	@grep -q "^SATISFIABLE" fail_demo.log && echo "prefix_equiv: fail demo found a differing input, as it must" || \
	  { cat fail_demo.log; echo "prefix_equiv: fail demo did not fail"; exit 1; }
