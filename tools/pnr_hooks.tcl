proc hook_constraints {} {
    set_effort normal
}
