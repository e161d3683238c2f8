/^      occupied <= 1'b0;$/d
/^          occupied_copy <= 1'b0;$/d
