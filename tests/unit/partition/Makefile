# Balanced min-cut of the floorplan generator on hand-made graphs
CASES := ../../cases/partition_three_way.txt ../../cases/partition_two_step.txt

.PHONY: test

test:
	python3 test_partition.py $(CASES)
