# A multicycle path through a partition's module pin, which a flat reading loses
set_multicycle_path 2 -setup -through [get_pins {u_hub/rel_valid}]
