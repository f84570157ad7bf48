# Worst slack by group, to follow a stage's repairs
foreach {label delay scene} {setup_slow max slow hold_slow min slow hold_fast min fast} {
    puts "REPORT brief $label"
    report_checks -path_delay $delay -scenes $scene -format slack_only
}
