# Bands of the stitch stage's chain table, on register names alone: a band that a synchroniser's first stage would
# overfill takes the next single register, every band holds its size, and a table that the registers cannot fill
# exactly is refused. Run with tclsh from the repository's root.
source flow/scan_common.tcl

set failures 0
proc expect {label got wanted} {
    if {$got ne $wanted} {
        puts "SCAN BANDS FAIL: $label: got {$got}, wanted {$wanted}"
        incr ::failures
    } else {
        puts "SCAN BANDS: $label: {$got}"
    }
}
proc refused {label script pattern} {
    if {[catch {uplevel 1 $script} message]} {
        if {[string match $pattern $message]} {
            puts "SCAN BANDS: $label refused: $message"
            return
        }
        puts "SCAN BANDS FAIL: $label: refused for another reason: $message"
    } else {
        puts "SCAN BANDS FAIL: $label: accepted"
    }
    incr ::failures
}

# r3 is a first stage whose second stage joins its band, so that it counts two.
set seconds [dict create r3 s3]
expect "equal sizes, no first stage" [fill_bands {r0 r1 r2 r3 r4 r5} {2 2 2} {}] {{r0 r1} {r2 r3} {r4 r5}}
expect "first stage at a band's end waits" [fill_bands {r0 r1 r3 r4 r5 r6} {3 2 2} $seconds] \
    {{r0 r1 r4} r3 {r5 r6}}
expect "first stage that fits stays" [fill_bands {r0 r1 r3 r4 r5 r6 r2} {4 2 2} $seconds] \
    {{r0 r1 r3} {r4 r5} {r6 r2}}
refused "too few registers" { fill_bands {r0 r1 r2} {2 2} {} } "*got only 1, with none left"
refused "registers left over" { fill_bands {r0 r1 r2 r3 r4} {2 2} {} } "*1 registers are left over*"
refused "first stage that fits no band" { fill_bands {r3} {1} $seconds } "*got only 0, with none left"

set path [file join [pwd] tests scan_bands_bad.tsv]
set handle [open $path w]
puts $handle "chain\town_registers\tlength\tparity\n0\t12x\t12\t0"
close $handle
refused "malformed chain table" { read_scan_chain_table $path } "*not a chain line*"
file delete $path
expect "partition chain table" [dict values [read_scan_chain_table flow/bf_partition/scan_chains.tsv]] \
    {964 963 964 963 964 963 964 963}

if {$failures} {
    puts "SCAN BANDS FAIL: $failures cases"
    exit 1
}
puts "SCAN BANDS PASS"
