# Three SLVT inverters of four; the SLVT share check must fail at 75%.
CHECK_DB = tests/cases/slvt_heavy.def
