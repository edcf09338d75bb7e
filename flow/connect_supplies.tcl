# cells added by the resizer get their supply pins here
global_connect
