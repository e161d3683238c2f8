/^u_hazard\/u_dirty_state\/u_macro\t/d
