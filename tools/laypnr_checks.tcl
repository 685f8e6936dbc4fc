# laypnr end-of-run checks

# Name the checks that end each stage under --no-guess. Hold, slew limits and pulse widths wait
# for the clock tree, so placement is judged on legal cells, whole supply nets and clocked, timed
# endpoints.
switch -glob $::stage {
    *_place {
        check_run {placement power_grid clocked timed}
    }
    *_pdn {
        check_run power_grid
    }
}
