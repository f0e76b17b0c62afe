# Cells added after the grid, with their supply pins connected by the grid's
# own stored rules, as the finishing step does. This forecasts the figures of
# the finished database from the clock-tree or routed one.
global_connect
