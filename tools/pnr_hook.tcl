set_effort normal
