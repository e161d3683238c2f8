/^ *pin("egr_tready") {$/,/^ *pin(/{
/timing_type : setup_rising;/,/^ *}$/s/\([",]\)\([0-9]\)/\11\2/g
}
