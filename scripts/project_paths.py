"""Paths as the project's reports print them: from the project's root where a path lies
inside it, so that a committed excerpt names no folder of the machine that made it."""

import os

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def shown(path):
    """Give a path relative to the project's root where it lies inside it."""
    if not path:
        return path
    full = os.path.abspath(path)
    if full.startswith(ROOT + os.sep):
        return os.path.relpath(full, ROOT)
    # The build folder is usually a link to a cache folder outside the checkout
    build = os.path.realpath(os.path.join(ROOT, "build"))
    if full.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(full, build))
    return path
