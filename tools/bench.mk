# The simulator's command line for the testbench runs of verify.mk: the bench top, a
# random two-state start of the design from seed S, and a SAIF file of the design
# from a time in ps
BENCH_SIM = $(SIM) sim --top harrier_acl_tb --timescale 1ns/1ps --threads 4 --build-threads 4
BENCH_START = --two-state=random:$(1) --two-state-module harrier_acl
BENCH_ACTIVITY = --activity $(1) --activity-scope harrier_acl_tb.dut --activity-from $(2)
