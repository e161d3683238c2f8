# tclsh tools/eqcheck/prepare.tcl NETLIST STAGES FOLDER TOP LIBRARY..
lassign $argv netlist stages folder top
set libraries [lrange $argv 4 end]

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# scan_out has no meaning in functional mode, so it leaves the netlist's port list
# and stays behind as a wire, as it left the reference
set text [slurp $netlist]
set header_end [string first ";" $text [string first "module $top" $text]]
set header [string range $text 0 $header_end]
set stripped [regsub -all {\s*,\s*scan_out\M|\mscan_out\s*,\s*} $header ""]
if {$stripped eq $header} {
  puts stderr "prepare: no scan_out port in the header of $netlist"
  exit 1
}
set body [string range $text $header_end+1 end]
set declarations [regsub -all -line {^(\s*)output(\s+(\[[^]]*\]\s*)?scan_out\s*;)} $body {\1wire\2}]
if {$declarations eq $body} {
  puts stderr "prepare: no output declaration of scan_out in $netlist"
  exit 1
}
file mkdir $folder/in
spill $folder/in/net.v $stripped$declarations

# stages of the synthesis run guide the search; a copy keeps them below the job
file delete -force $folder/in/stages
file copy $stages $folder/in/stages

# an x in the reference may only be left free where the reference has none
set golden_x free
foreach line [split [slurp $folder/in/ref.v.found] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
    puts "prepare: the reference holds '$line', so its x values are don't-care"
  }
}

set quoted [lmap library $libraries { format '%s' $library }]
spill $folder/job.yaml [join [list \
  "input_paths:" \
  "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
  "  - \['in/net.v', 'in/ref.v.boxes'\]" \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: \[[join $quoted {, }]\]" \
  "mode: replace" \
  "golden_x: $golden_x" \
  "coarse_cells: true" \
  "clock: \['core_clk', 'cfg_clk'\]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: \['in/stages'\]" \
  "budget_wall_s: 1800" \
  "threads: 4" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" \
  ""] \n]
