# A floorplan record of a die sized at 70%, against the 62% target; the utilization check must fail.
CHECK_RECORD = tests/cases/utilization_record_70.txt
