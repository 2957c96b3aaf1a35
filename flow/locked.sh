#!/bin/sh
# ----------------------------------------------------------------------
# locked.sh   Run a flow stage under its build folder's lock
# ----------------------------------------------------------------------

# A second make on the same build folder fails here instead of racing
mkdir -p "$BUILD_DIR"
exec flock -n -E 75 "$BUILD_DIR/.stage.lock" "$@"
