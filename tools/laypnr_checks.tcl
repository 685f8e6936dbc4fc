# laypnr end-of-run checks

# Name the checks that end each stage under --no-guess. Hold, slew limits and pulse widths wait
# for the clock tree, so placement is judged on legal cells, whole supply nets and clocked, timed
# endpoints. From the tree on, setup and hold must be met too, and the routed and ECO stages must
# leave whole nets with no rule violation. Unconstrained endpoints are judged at placement only:
# once port delays count from a reference pin, the tool takes the top's unused inputs
# (apb_paddr[1:0], apb_pprot) for endpoints, which the sign-off check does not.
switch -glob $::stage {
    *_place {
        check_run {placement power_grid clocked timed}
    }
    *_pdn {
        check_run power_grid
    }
    *_cts {
        check_run {placement power_grid clocked setup hold}
    }
    *_route - *_eco - final {
        check_run {placement power_grid clocked setup hold routed route_violations}
    }
}
