.PHONY: test

test:
	python3 test_floorplan.py
