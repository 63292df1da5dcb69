# goals of release 1.2, counted by checks/cell_census.py
CENSUS_MAX_CELLS := 72000
CENSUS_MAX_HOLD := 1500
CENSUS_MAX_LEAKAGE_MW := 1.10
