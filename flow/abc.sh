#!/usr/bin/env bash
# ABC for synthesis
# Yosys talks to its own yosys-abc over pipes for the whole session, and the
# two deadlocked here under load, each waiting for the other. Named through
# this wrapper, ABC is started afresh for each run with a script file.
exec yosys-abc "$@"
