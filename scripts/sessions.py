# =============================================================================
# sessions.py : OpenROAD sessions side by side
# =============================================================================

import os
import pathlib
import subprocess
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TIMEOUT_S = 5400
POLL_S = 5


class SessionError(Exception):
    pass


def last_errors(log, count=2):
    try:
        lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    except OSError:
        return ""
    return " | ".join([line for line in lines if "rror" in line][-count:])


def side_by_side(script, jobs, timeout=TIMEOUT_S):
    """One session of script for each (log, settings), at one thread each,
    with this environment and the settings added. The first failure stops
    the others, since their results would not be used."""
    running = []
    for log, settings in jobs:
        environment = dict(os.environ)
        environment.update(settings)
        handle = open(log, "w")
        command = ["openroad", "-exit", "-no_splash", "-threads", "1", str(script)]
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
        running.append((process, handle, log))

    failures = []
    deadline = time.monotonic() + timeout
    while True:
        for process, _, log in running:
            status = process.poll()
            if status not in (None, 0):
                failures.append(f"{log} (exit {status}): {last_errors(log)}")
        if failures or all(process.poll() is not None for process, _, _ in running):
            break
        if time.monotonic() > deadline:
            failures.append(f"time-out after {timeout} s")
            break
        time.sleep(POLL_S)

    for process, handle, _ in running:
        if process.poll() is None:
            process.terminate()
            process.wait()
        handle.close()
    if failures:
        raise SessionError("OpenROAD stopped, see " + "; ".join(failures))
