# stc C model

BUILD ?= ../build/model
CC ?= cc
CFLAGS ?= -std=c99 -O2 -Wall -Wextra -pedantic
LDLIBS = -lm

TOOLS = $(BUILD)/rot_ref $(BUILD)/lane_ref $(BUILD)/stc_model $(BUILD)/stc_test

.PHONY: all test cases clean

all: $(TOOLS)

$(BUILD):
	mkdir -p $(BUILD)

$(BUILD)/stc_fixed.o: stc_fixed.c stc_fixed.h | $(BUILD)
	$(CC) $(CFLAGS) -c stc_fixed.c -o $@

$(BUILD)/rot_ref: rot_ref.c stc_fixed.h $(BUILD)/stc_fixed.o
	$(CC) $(CFLAGS) rot_ref.c $(BUILD)/stc_fixed.o -o $@ $(LDLIBS)

$(BUILD)/lane_ref: lane_ref.c stc_fixed.h $(BUILD)/stc_fixed.o
	$(CC) $(CFLAGS) lane_ref.c $(BUILD)/stc_fixed.o -o $@ $(LDLIBS)

$(BUILD)/stc_model: stc_model.c stc_fixed.h $(BUILD)/stc_fixed.o
	$(CC) $(CFLAGS) stc_model.c $(BUILD)/stc_fixed.o -o $@ $(LDLIBS)

$(BUILD)/stc_double.o: stc_double.c stc_double.h | $(BUILD)
	$(CC) $(CFLAGS) -c stc_double.c -o $@

$(BUILD)/stc_test: stc_test.c stc_fixed.h stc_double.h $(BUILD)/stc_fixed.o $(BUILD)/stc_double.o
	$(CC) $(CFLAGS) stc_test.c $(BUILD)/stc_fixed.o $(BUILD)/stc_double.o -o $@ $(LDLIBS)

# BREAK=NAME gives one test a wrong input, to see it fail
test: all
	python3 test_model.py $(if $(BREAK),--break $(BREAK))

cases: all
	cd .. && python3 model/gen_cases.py

clean:
	rm -rf $(BUILD)
