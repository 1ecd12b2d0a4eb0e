"""Paths as the checks print them"""

import os


def shown(path):
    """The path relative to the folder the check runs in (the repository's root under make), or as given outside it."""
    here = os.getcwd()
    full = os.path.abspath(path)
    if os.path.commonpath([here, full]) != here:
        return path
    return os.path.relpath(full, here)
