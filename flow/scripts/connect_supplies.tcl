# Supply connections of new cells

# Connect the supply pins of buffers and cells that the last step added,
# using the rules that the power grid step stored in the database.
global_connect
