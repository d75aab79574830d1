# coverage exclusions
