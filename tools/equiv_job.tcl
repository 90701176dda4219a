lassign $argv job_dir reference netlist stages
set inputs $job_dir/in
file delete -force $inputs
file mkdir $inputs

# INPUTS
file copy $reference $inputs/ref.v
file copy $reference.boxes $inputs/ref.v.boxes
file copy $stages $inputs/stages

# The scan outputs are tied low in the RTL and driven by the chains in layout, so they leave the
# candidate as they left the reference.
set source [open $netlist]
set text [read $source]
close $source
regsub {\s+scan_out,} $text {} text
regsub {\moutput\s+\[15:0\]\s+scan_out;} $text {wire [15:0] scan_out;} text
set candidate [open $inputs/net.v w]
puts -nonewline $candidate $text
close $candidate

# UNKNOWNS
# Where the RTL leaves a value open (an x, an undriven net, a read past the end of an array, a
# full_case or parallel_case), the netlist may hold any value there, so such findings of the reference
# let the golden's x match anything. Otherwise the netlist must agree with every value of an x.
set golden_x free
set source [open $reference.findings]
foreach line [split [read $source] \n] {
  if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
    puts "reference finding: $line"
  }
}
close $source

# JOB
set libraries [lmap library $env(SLOW_LIBS) { format '%s' $library }]
set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'vlu'"
puts $job "verilog_design2_top: 'vlu'"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'hclk'\]"
puts $job "hints: \['in/stages'\]"
# Two clocks need the control rule off, so glitches on clocks and resets are left unjudged.
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "ignored_cells: \['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_SL'\]"
puts $job "threads: $env(THREADS)"
puts $job "budget_wall_s: 900"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
