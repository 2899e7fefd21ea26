# Times the farthest-bank paths against a 500 ps clock; the farthest-bank check must fail.
CHECK_SDC = tests/cases/farthest_bank_fast_clock.sdc
