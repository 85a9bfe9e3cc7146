# the setup slack that the placement's repair leaves beyond the constraints goes to power,
# by smaller and slower cells where paths allow them
repair_timing -recover_power 100
detailed_placement
